# ==============================================================================
# kottayam_abd.limits.toml  specification limits of the block
# ==============================================================================

kind = "block"
kit  = "sky130hd"

# Planned size ceiling, twice the 39,000 placed cells of the specification
cells = 78000

[limits]
ir_drop_pct = 3

# Signals on met1 to met4, met5 for the power grid
[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Each SRAM is taken at 12 mW for the static drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 12.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.307
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

# ------------------------------------------------------------------------------
# Port budgets in functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 45.0]
output_ns = [0.0, 45.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 25

[[timing.port]]
name      = "sample_*"
modes     = ["func"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 6.2]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 25

[[timing.port]]
name      = "report_*"
modes     = ["func"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 6.2]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 25

# ------------------------------------------------------------------------------
# Cycle bounds, as measured by the bench
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_search_cycles"
max    = 8000

[[goal]]
figure = "bench_sample_latency_cycles"
max    = 5

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of the 3:2 outline at 46% starting utilization on the frozen RTL, with
# its 10 um margin; a smaller netlist gives a smaller outline at the same
# utilization
[[goal]]
figure = "die_area_um2"
max    = 5412500
