# ==============================================================================
# cts_repair.tcl  timing repair with the clock tree built
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/4_1_tree.odb
read_kit_liberty

# Port budgets count from the mean clock arrival at the port registers, so
# the SDC is read once the tree exists.
set ::clock_tree_built 1
read_mode func

# The test controls stay free in the flow, so that scan_en gets its buffer
# tree and the shift paths get hold repair. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
scan_input_hold_budget
set_estimate_rc
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

set setup_margin 0.05
set hold_margin  0.05

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
foreach net {VPWR VGND} {
    if {![check_power_grid -net $net]} {
        error "cts: the grid leaves $net pins unconnected"
    }
}

write_db $build/4_cts.odb
write_stage_report cts func
