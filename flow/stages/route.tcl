# ==============================================================================
# route.tcl  detailed routing on met1 to met4
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/5_1_grt.odb
read_kit_liberty
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $build/reports/route_drc.rpt

# Long nets rerouted by the detailed router can break the antenna rule
# again, so diodes are added and the router runs once more.
set diode_cell sky130_fd_sc_hd__diode_2
if {[check_antennas] > 0} {
    # Diodes may join the short nets of the macro pin buffers, which are kept
    # from repair, so those nets are opened to antenna repair alone.
    set kept_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    repair_antennas $diode_cell -iterations 5 -ratio_margin 10
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $build/reports/route_drc.rpt
    check_antennas
}

write_db $build/5_2_route.odb
