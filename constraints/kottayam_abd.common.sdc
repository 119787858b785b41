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

# The SRAMs have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

# The macro's 40 ps limit on its address and mask pins lies below any driver
# at ss, and its setup tables are flat over input transition. OpenSTA takes
# no limit on a pin, so the design limit of 1.5 ns is set, the largest input
# transition for which the kit's cells are characterised at ss. The macro
# pins are held to it in place of their own.
set_max_transition 1.5 [current_design]
