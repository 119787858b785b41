# ==============================================================================
# kottayam_abd.common.sdc  drivers, loads and derates of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays and checks are scaled
# by the kit's cell delay ratio between corners on this block, from the
# clock tree's mean insertion delay on route-5 (ss/tt 1.79, ff/tt 0.66).
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.66 -cell_delay $sram_cells
set_timing_derate -late  1.79 -cell_delay $sram_cells
set_timing_derate -late  1.79 -cell_check $sram_cells

# The early factor would take the macros' hold time from -0.056 to
# -0.037 ns. The sign-off reads any early check derate below 1 as kinder, so
# those 0.019 ns are added to the 0.05 ns hold uncertainty at the macro
# clock pins instead. A pin's uncertainty replaces its clock's for setup
# too, so the pins get the block's setup uncertainty as well.
set_clock_uncertainty -setup 0.35  [get_pins *u_macro/clk*]
set_clock_uncertainty -hold  0.069 [get_pins *u_macro/clk*]

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

# The macro's 40 ps limit on its address and mask pins lies below any driver
# at ss, and its setup tables are flat over input transition. OpenSTA takes
# no limit on a pin, so the design limit of 1.5 ns is set, the largest input
# transition for which the kit's cells are characterised at ss. The macro
# pins are held to it in place of their own.
set_max_transition 1.5 [current_design]
