# ==============================================================================
# kottayam_abd.func.sdc  functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 12.307 [get_ports clk]
create_clock -name clk_ring -period 100.0  [get_ports clk_ring]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] kottayam_abd.common.sdc]

# The chip's clock tree drives the clock pins from a leaf of its own, taken
# as a clkbuf_8. Insertion delay counts from the pin.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk clk_ring}]
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------

set core_arrival [at_mean_arrival clk]
set core_inputs  [get_ports {sample_valid sample_data* report_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sample_ready report_valid report_data* report_first scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_arrival -max 4.9 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 6.2 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# ------------------------------------------------------------------------------
# clk_ring interfaces
# ------------------------------------------------------------------------------

set ring_arrival [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in ring_shift ring_load scan_in[7]}]
set ring_outputs [get_ports {ring_out scan_out[7]}]

set_input_delay  {*}$ring_arrival -max 45.0 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0  $ring_inputs
set_output_delay {*}$ring_arrival -max 45.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0  $ring_outputs

# ------------------------------------------------------------------------------
# Crossings and resets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] kottayam_abd.crossings.sdc]
