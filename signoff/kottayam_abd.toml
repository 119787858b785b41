# ==============================================================================
# kottayam_abd.toml  sign-off configuration of the block
# ==============================================================================

include  = "signoff/kottayam_abd.limits.toml"
design   = "design.json"
patience = 4

# An earlier stage's database can be judged with -D database=3_place.odb.
# The planted faults take their build from build, which -D can point at
# another build folder.
[vars]
database = "6_final.odb"
build    = "build/kottayam_abd"

[files]
synth = "build/kottayam_abd/1_synth.v"
odb   = "build/kottayam_abd/$database"
gds   = "build/kottayam_abd/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kottayam_abd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kottayam_abd.shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ------------------------------------------------------------------------------
# Ports outside the functional budgets
# ------------------------------------------------------------------------------

# The chip's clock tree drives the clock pins from a clkbuf_8 leaf in
# functional mode, as the SDC assumes; reset pins are driven like every
# other input
[[timing.port]]
name   = "clk*"
modes  = ["func"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name   = "rst_*"
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

# In functional mode the scan ports are idle and the SDC gives them the
# budgets of their clock's interface: the ring's for chain 7, the core's for
# the others.
[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 45.0]
driver    = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 45.0]
load_ff   = 25

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 4.9]
driver    = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 6.2]
load_ff   = 25

# Scan shift gives every data port 40% of the 40 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 25

# The memory release's Liberty gives these pins a 0.04 ns transition limit
# that no kit driver meets at ss; the SDC holds them to the cells' own limit
[[timing.macro_pin]]
name   = ["*u_macro/addr0[*]", "*u_macro/addr1[*]", "*u_macro/wmask0[*]"]
reason = "the SRAM view's 0.04 ns max_transition is below what any sky130_fd_sc_hd driver gives at ss; the flow reads a copy without it and the SDC sets 1.5 ns"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The block's supply pins are the ends of its met5 straps at the west and
# east die edges, where the chip's grid joins it, so each net is fed over
# those pins and no other source is named.
[power]
mode = "func"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "abd_search_ctrl"
text   = ["default: begin"]
reason = "the search state has twelve named codes in four bits, and since reset sets IDLE and every arm moves to a named code, no input reaches the other four"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.load_toggle"]
reason = "each ring load toggles this flag, which abd_sync brings into clk in two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset_sync.stage_2"]
reason = "the ring domain's reset, as its synchronizer releases it, is brought into clk by abd_sync in two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.configuration"]
to     = ["u_ring.configuration_sample"]
reason = "the core samples the ring's configuration until the synchronized load toggle arrives and keeps the sample taken at that edge, a clk cycle or more after the load (the crossing's maximum delay is one clk period); the ring holds the registers until the next load, and a sample that a ring reset could have met is dropped on the synchronized ring reset before it is used"

[[crossing]]
scheme = "other"
from   = ["u_ring.status_snapshot"]
to     = ["u_ring.segment"]
reason = "held data: the snapshot changes only within 6 clk cycles after a load or 4 clk cycles after the ring reset asserts, and the ring reads it only at a load, at least two clk_ring cycles (200 ns) after the previous load and from the third clk_ring edge after its reset ends; the status and ring reset bench runs and the ring reset test exercise it"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through abd_reset_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.stage_1", "u_ring_reset_sync.stage_2"]
modes  = ["func"]
reason = "rst_ring_n asserts asynchronously and is released through abd_reset_sync on clk_ring"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make views-commit copies these from the build into views/
[[rebuilt]]
committed = "views/kottayam_abd.lef"
built     = "$build/views/kottayam_abd.lef"

[[rebuilt]]
committed = "views/kottayam_abd.ss.lib"
built     = "$build/views/kottayam_abd.ss.lib"

[[rebuilt]]
committed = "views/kottayam_abd.tt.lib"
built     = "$build/views/kottayam_abd.tt.lib"

[[rebuilt]]
committed = "views/kottayam_abd.ff.lib"
built     = "$build/views/kottayam_abd.ff.lib"

[[rebuilt]]
committed = "views/kottayam_abd.func.sdc"
built     = "$build/views/kottayam_abd.func.sdc"

[[rebuilt]]
committed = "views/kottayam_abd.shift.sdc"
built     = "$build/views/kottayam_abd.shift.sdc"

# ------------------------------------------------------------------------------
# Planted faults for the own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "turned_macro"
build   = "BUILD_DIR=$build openroad -exit -no_init tests/faults/turn_macro.tcl"
command = "make check-floorplan BUILD_DIR=$build CHECK_DB=$build/6_final.odb"
says    = "check: FAIL orientation"
needs   = ["$build/6_final.odb", "$build/6_final.def", "$build/1_scan.v"]

[[fault]]
name    = "moved_clock_sink"
build   = "BUILD_DIR=$build openroad -exit -no_init tests/faults/move_clock_sink.tcl"
command = "make clock-check BUILD_DIR=$build CHECK_DB=$build/6_final.odb CHECK_SPEF=$build/views/kottayam_abd.ss.spef"
says    = "ns at u_sample_in.sample_ready"
needs   = ["$build/6_final.odb", "$build/views/kottayam_abd.ss.spef"]

[[fault]]
name    = "scan_enable_cut"
build   = "python3 tests/faults/cut_scan_enable.py $build/views/kottayam_abd.v"
command = "make scan-sim NETLIST=$build/views/kottayam_abd.v"
says    = "shifted pattern differs"
needs   = ["$build/views/kottayam_abd.v"]

[[fault]]
name    = "core_reset_sync_off"
build   = "python3 tests/faults/reset_off.py $build/views/kottayam_abd.v"
command = "make reset-sim NETLIST=$build/views/kottayam_abd.v"
says    = "report_valid is x"
needs   = ["$build/views/kottayam_abd.v"]

[[fault]]
name    = "kind_setup_arc"
build   = "python3 tests/faults/lower_setup_arc.py $build/views/kottayam_abd.ss.lib"
command = "DESIGN=kottayam_abd BUILD_DIR=$build CORNER=ss openroad -exit -no_init scripts/check_port_timing.tcl"
says    = "FAIL ss  sample_valid"
needs   = ["$build/6_final.odb", "$build/timing_model_undriven.sdc", "$build/views/kottayam_abd.ss.lib", "$build/views/kottayam_abd.ss.spef", "$build/views/kottayam_abd.func.sdc"]
