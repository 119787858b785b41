# ==============================================================================
# eco.tcl  timing repair on the routed and filled database
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/eco.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/5_3_fill.odb
read_kit_liberty
set ::clock_tree_built 1
read_mode func

# The test controls stay free in the flow, so that scan_en gets its buffer
# tree and the shift paths get hold repair. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair sizes new buffers' wires from the estimate, even on extracted nets.
set_estimate_rc

# Extraction rewrites the router's patches, so the routed database is
# extracted in a session of its own and the ECO reads the SPEF.
read_spef $build/eco/5_3_fill.spef

# ------------------------------------------------------------------------------
# Core clock skew
# ------------------------------------------------------------------------------

# Each leaf of the core clock (a leaf buffer or a gate clone) with the
# earliest and latest arrival at ss of the sinks it drives
proc core_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clk_leaf_* $name] && ![string match *_clock_gate_clone_* $name]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        set arrivals {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {$arrivals ne ""} {
            set arrivals [lsort -real $arrivals]
            lappend leaves [list $inst [lindex $arrivals 0] [lindex $arrivals end]]
        }
    }
    return $leaves
}

proc core_skew {leaves} {
    set earliest [lindex [lsort -real -index 1 $leaves] 0 1]
    set latest [lindex [lsort -real -index 2 $leaves] end 2]
    return [list $earliest $latest]
}

set leaves [core_leaves]
lassign [core_skew $leaves] earliest latest
set skew [expr {$latest - $earliest}]
puts [format "eco: routed core clock from %.3f to %.3f ns at ss, skew %.3f ns" $earliest $latest $skew]

# ------------------------------------------------------------------------------
# Violations left by routing
# ------------------------------------------------------------------------------

set setup_wns [sta::worst_slack -corner ss -max]
set hold_wns  [expr {min([sta::worst_slack -corner ff -min], [sta::worst_slack -corner ss -min])}]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
set antenna_nets [check_antennas]
puts [format "eco: routed setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance misses, %d antenna nets" \
    $setup_wns $hold_wns $slew_misses $cap_misses $antenna_nets]

# One round mends what extraction shows: slew and load first, then setup,
# then hold, then antennas. Only new and resized cells move, and only their
# nets are routed again.
if {$setup_wns < $eco_setup_margin || $hold_wns < 0.0 || $slew_misses > 0 || $cap_misses > 0 || $antenna_nets > 0
    || $skew > $eco_skew_target} {
    set block [ord::get_db_block]

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # remove_fillers leaves the decaps, which filler_placement named
    # FILLER_ too and which the legalizer cannot move, so all go.
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental

    # Routing leaves some leaves earlier than the tree's balance gave. Each
    # leaf whose earliest sink lies more than the target below the latest
    # sink gets delay buffers at its input, as many as keep its own latest
    # sink no later than the block's.
    set added 0
    foreach leaf $leaves {
        lassign $leaf inst first last
        set count [expr {int(($latest - $eco_skew_target - $first) / $eco_balance_delay) + 1}]
        set count [expr {min($count, int(($latest - $last) / $eco_balance_delay))}]
        if {$first >= $latest - $eco_skew_target || $count < 1} {
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set box [$input getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set index 0} {$index < $count} {incr index} {
            set name clk_balance_eco_$added
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_balance_buffer] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set above [$input getNet]
            $input disconnect
            $input connect $net
            [$buffer findITerm A] connect $above
            [$buffer findITerm X] connect $net
            set input [$buffer findITerm A]
            incr added
        }
    }
    puts "eco: $added delay buffers at early clock leaves"
    global_connect

    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    if {[sta::worst_slack -corner ss -max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    # Setup and hold repair can leave a sized or moved driver over the
    # limits again, so slew and load get a last pass.
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets of every new, resized or moved cell lose their wires and are
    # routed again.
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    puts "eco: $touched nets unrouted"

    global_route -end_incremental

    # The router can stop on a pin of an untouched net that has lost its
    # access point beside a new cell (DRT-1231). That net loses its wires
    # too, and the route is run again.
    for {set attempt 0} {1} {incr attempt} {
        set route [list detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $build/reports/eco_drc.rpt]
        set failed [catch {tee -variable route_log $route} message]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$attempt >= 3 || $pins eq ""} {
            error "eco: detailed route failed: $message"
        }
        global_route -start_incremental
        foreach {match pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: $pin has no access point, [$net getName] unrouted"
        }
        global_route -end_incremental
    }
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
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
        foreach net $kept_nets {
            $net setDoNotTouch 1
        }
        detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $build/reports/eco_drc.rpt
        check_antennas
    }

    filler_placement $fill_cells
    global_connect

    # Every signal net with a load must have wires again.
    set open {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
    }
    if {$open ne ""} {
        error "eco: [llength $open] nets left without wires, first [lrange $open 0 4]"
    }
}

# A Verilog netlist cannot declare a net and a cell of one name, which a
# database from an older clock script can hold.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their cells"

write_db $build/6_final.odb

# The report comes after the database is written, for the same reason.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts [format "eco: final setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
lassign [core_skew [core_leaves]] earliest latest
puts [format "eco: final core clock from %.3f to %.3f ns at ss, skew %.3f ns" \
    $earliest $latest [expr {$latest - $earliest}]]
write_stage_report final func
