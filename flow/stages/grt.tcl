# ==============================================================================
# grt.tcl  global routing, antenna repair and timing repair
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/4_cts.odb
read_kit_liberty
set ::clock_tree_built 1
read_mode func

# The test controls stay free in the flow, so that scan_en gets its buffer
# tree and the shift paths get hold repair. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
scan_input_hold_budget
set_estimate_rc

# The platform's layer capacitances, read on global routes, put route-2's
# final layout 0.57 ns worse than its extraction (mean over 5,173 endpoints
# 0.42 ns pessimistic). With each signal layer's capacitance at 0.8 of the
# platform's value the mean lies within 0.05 ns of the extraction, so repair
# here answers the wires that routing will build.
set grt_capacitance_scale 0.8
foreach {layer resistance capacitance} {
    met1 8.929e-04 1.72375e-04
    met2 8.929e-04 1.36233e-04
    met3 1.567e-04 2.14962e-04
    met4 1.567e-04 1.48128e-04
} {
    set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $grt_capacitance_scale}]
}
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# met1 carries the rails and most pin access, and met2 the vertical pin
# escapes, so both keep more capacity in reserve than the open upper layers.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_wire_length -net * -summary

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

set setup_margin 0.0
set hold_margin  0.05

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_final.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set diode_cell sky130_fd_sc_hd__diode_2
# Diodes may join the short nets of the macro pin buffers, which are kept
# from repair, so those nets are opened to antenna repair alone.
proc repair_antennas_with_kept_nets {diode_cell} {
    set kept_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
}
repair_antennas_with_kept_nets $diode_cell

# A long net to one small gate takes a buffer at the gate in place of its
# diodes (flow/kottayam_abd/antenna.tcl), and repair runs again.
source flow/$::env(DESIGN)/antenna.tcl
global_route -start_incremental
set replaced [antenna_buffers $diode_cell $antenna_buffer_cell $antenna_buffer_min_diodes]
detailed_placement
global_route -end_incremental
if {$replaced > 0} {
    repair_antennas_with_kept_nets $diode_cell
}
renumber_diodes
check_antennas
estimate_parasitics -global_routing

global_connect
write_db $build/5_1_grt.odb
write_stage_report grt func
