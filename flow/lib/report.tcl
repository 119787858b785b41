# ==============================================================================
# report.tcl  short text report after each stage
# ==============================================================================

proc area_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc write_stage_report {stage mode} {
    set block [ord::get_db_block]
    set path $::env(BUILD_DIR)/reports/$stage.rpt
    file mkdir [file dirname $path]
    set channel [open $path [expr {$mode eq "func" ? "w" : "a"}]]

    if {$mode eq "func"} {
        set cells 0
        set flops 0
        set physical 0
        set cell_area 0.0
        set macro_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + [area_of $inst]}]
            } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                      [string match *tapvpwrvgnd* [$master getName]] || [string match *decap* [$master getName]]} {
                incr physical
            } else {
                incr cells
                set cell_area [expr {$cell_area + [area_of $inst]}]
                if {[$master isSequential]} {
                    incr flops
                }
            }
        }
        set core [$block getCoreArea]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        puts $channel "stage                 $stage"
        puts $channel "standard cells        $cells"
        puts $channel "sequential cells      $flops"
        puts $channel "tap and endcap cells  $physical"
        puts $channel [format "cell area um2         %.0f" $cell_area]
        puts $channel [format "macro area um2        %.0f" $macro_area]
        if {$core_area > 0} {
            puts $channel [format "core um               %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
            puts $channel [format "utilization %%         %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
            puts $channel [format "free area density %%   %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
        }
    }

    set setup_wns [sta::worst_slack -corner ss -max]
    set setup_tns [sta::total_negative_slack -corner ss -max]
    set hold_wns  [sta::worst_slack -corner ff -min]
    puts $channel [format "%-5s setup WNS ss ns  %.3f" $mode $setup_wns]
    puts $channel [format "%-5s setup TNS ss ns  %.3f" $mode $setup_tns]
    puts $channel [format "%-5s hold WNS ff ns   %.3f" $mode $hold_wns]
    close $channel
}
