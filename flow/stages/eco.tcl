# ==============================================================================
# eco.tcl  timing repair on the routed and filled database
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/eco.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# A detailed route that stops on DRT-1231 has already written the wires of
# the regions it finished, violations included, and routing again from
# there never cleared them: runs C, D and route-9 ended with thousands of
# shorts. So each route starts from a saved copy of its database, and when
# it stops, the session exits with code 3. The stage then runs this script
# again with ECO_RESUME set, which takes every signal and clock wire off
# that copy and routes the block whole along its guides, as the route stage
# does.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]

if {$resume} {
    read_db $build/5_4_eco.odb
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "eco: resumed, $unrouted nets unrouted for a whole route"
    set eco_diodes 0
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_eco_(\d+)$} [$inst getName] -> index]} {
            set eco_diodes [expr {max($eco_diodes, $index)}]
        }
    }
    set eco_route 0
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    foreach master $npc_guarded_cells {
        set_placement_padding -masters $master -left 1
    }
} else {

read_db $build/5_3_fill.odb
set block [ord::get_db_block]
set eco_diodes 0

# remove_fillers leaves the decaps, which filler_placement named FILLER_ too
# and which the legalizer cannot move, so all go, and the stage fills again
# at its end. They go before the parasitics are read: a cell removed later,
# outside a repair command, leaves the estimator's record of changed nets
# open, and repair then refuses to start (EST-0104).
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

read_kit_liberty
set ::clock_tree_built 1
read_mode func

# The test controls stay free in the flow, so that scan_en gets its buffer
# tree and the shift paths get hold repair. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
scan_input_hold_budget
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction rewrites the router's patches, so the routed database is
# extracted in sessions of its own, one corner each, and the ECO reads the
# SPEF files over the placement estimate, which repair uses for the nets
# that it makes.
read_stage_spef 5_3_fill
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------

# The router can stop on a pin of an untouched net that it rips up beside a
# new cell and finds without an access point (DRT-1231). The route is then
# taken up by a new session from the saved copy (see ECO_RESUME above).
proc route_eco {} {
    write_db $::build/5_4_eco.odb
    set route [list detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $::build/reports/eco_drc.rpt]
    if {![catch {tee -variable route_log $route} message]} {
        return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$pins eq "" || $::resume} {
        error "eco: detailed route failed: $message"
    }
    puts "eco: [lindex $pins 1] has no access point, routing again in a new session"
    exit 3
}

# ------------------------------------------------------------------------------
# Implant spacing beside the guarded cells
# ------------------------------------------------------------------------------

# A guarded cell gets a site of padding on its left at legalization. The
# fill does not keep that site apart: it puts a decap or a wider filler
# there as often as a one-site filler. So after the fill, a filler that ends
# at a guarded cell's left edge gives way to a one-site filler at the edge,
# and the rest of its width is filled again from the fill list, widest
# first. Only filler cells change, so no wire moves.
proc mend_left_edges {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[$db findMaster $::npc_guard_filler] getWidth]
    set fillers [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} {
            set box [$inst getBBox]
            dict set fillers "[$box yMin],[$box xMax]" $inst
        }
    }
    set widths {}
    foreach name $::fill_cells {
        lappend widths [list $name [expr {[[$db findMaster $name] getWidth] / $site}]]
    }
    set mended 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::npc_guarded_cells} {
            continue
        }
        set box [$inst getBBox]
        set key "[$box yMin],[$box xMin]"
        if {![dict exists $fillers $key]} {
            continue
        }
        set filler [dict get $fillers $key]
        if {[[$filler getMaster] getName] eq $::npc_guard_filler} {
            continue
        }
        set orient [$filler getOrient]
        set y [[$filler getBBox] yMin]
        set x [[$filler getBBox] xMin]
        set sites [expr {[[$filler getMaster] getWidth] / $site - 1}]
        odb::dbInst_destroy $filler
        set pieces [list $::npc_guard_filler]
        while {$sites > 0} {
            foreach entry $widths {
                lassign $entry name width
                if {$width <= $sites} {
                    lappend pieces $name
                    incr sites -$width
                    break
                }
            }
        }
        set x [[$inst getBBox] xMin]
        foreach name $pieces {
            set master [$db findMaster $name]
            set x [expr {$x - [$master getWidth]}]
            set piece [odb::dbInst_create $block $master FILLER_npc_${mended}_[incr ::npc_pieces]]
            $piece setOrient $orient
            $piece setLocation $x $y
            $piece setPlacementStatus PLACED
        }
        incr mended
    }
    puts "eco: $mended fillers at the left of guarded cells replaced"
}

# The guarded cells that abut a cell other than the one-site filler on
# their left.
proc abutted_left_edges {} {
    set block [ord::get_db_block]
    set right_edges [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set right_edges "[$box yMin],[$box xMax]" [[$inst getMaster] getName]
    }
    set abutted {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::npc_guarded_cells} {
            continue
        }
        set box [$inst getBBox]
        set key "[$box yMin],[$box xMin]"
        if {[dict exists $right_edges $key] && [dict get $right_edges $key] ne $::npc_guard_filler} {
            lappend abutted [$inst getName]
        }
    }
    return $abutted
}

proc left_neighbour {name} {
    set block [ord::get_db_block]
    set box [[$block findInst $name] getBBox]
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] == [$box xMin] && [$other yMin] == [$box yMin]} {
            return [[$inst getMaster] getName]
        }
    }
    return none
}

# ------------------------------------------------------------------------------
# Antenna diodes beside the gates
# ------------------------------------------------------------------------------

# Gate pins over the antenna rule, each with the number of diodes that
# lifts its limit above its worst ratio by the margin. On the metal layers
# the limit is 400 with no diode and grows by the PWL slope for each um2 of
# diode area above 0.0225 um2.
proc antenna_gate_pins {report} {
    file delete $report
    check_antennas -report_file $report
    set pins [dict create]
    if {![file exists $report]} {
        return $pins
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> instance pin
        regexp {ratio:\s+([0-9.]+)$} [string trim $line] -> ratio
        if {![regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> limit]} {
            continue
        }
        set area_now 0.0
        if {$limit > $::antenna_pwl_base} {
            set area_now [expr {($limit - $::antenna_pwl_base) / $::antenna_pwl_slope + $::antenna_pwl_knee}]
        }
        set target [expr {$ratio * (1.0 + $::eco_antenna_margin / 100.0)}]
        set area_needed [expr {max($::antenna_pwl_knee, ($target - $::antenna_pwl_base) / $::antenna_pwl_slope + $::antenna_pwl_knee)}]
        set count [expr {max(1, int(ceil(($area_needed - $area_now) / $::antenna_diode_area)))}]
        set key [list $instance $pin]
        if {![dict exists $pins $key] || [dict get $pins $key] < $count} {
            dict set pins $key $count
        }
    }
    close $channel
    return $pins
}

# The diodes are placed at their gate pins and legalized with every other
# cell locked, and the nets that gain them lose their wires.
proc add_gate_diodes {pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets {}
    dict for {gate_pin count} $pins {
        lassign $gate_pin instance pin
        set gate [$block findInst $instance]
        set iterm [$gate findITerm $pin]
        set net [$iterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        for {set index 0} {$index < $count} {incr index} {
            set diode [odb::dbInst_create $block $master ANTENNA_eco_[incr ::eco_diodes]]
            $diode setLocation [[$iterm getBBox] xMin] [[$gate getBBox] yMin]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
        }
        $net setDoNotTouch $kept
        if {$net ni $nets} {
            lappend nets $net
        }
        puts "eco: $count diodes at $instance/$pin on [$net getName]"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
}

# ------------------------------------------------------------------------------
# Extraction of split clock nets
# ------------------------------------------------------------------------------

# Writes a copy of a SPEF file in which each listed load pin {instance pin
# new_instance new_pin} is renamed, so that a routed net whose load was
# taken over by a buffer keeps its extraction. A pin that the file does not
# hold stops the stage.
proc move_spef_loads {source target moves} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set map_start [string first "\n*NAME_MAP\n" $text]
    set map_end [string first "\n\n" $text [expr {$map_start + 1}]]
    if {$map_start < 0 || $map_end < 0} {
        error "eco: $source has no name map"
    }
    set names [string range $text $map_start $map_end]
    regexp {\*(\d+) [^\n]*\n$} $names -> last
    set added {}
    foreach move $moves {
        lassign $move instance pin new_instance new_pin
        # The SPEF escapes the hierarchy dots of a flat name, which the
        # database keeps bare.
        set spef_instance [string map {. \\.} $instance]
        if {![regexp -line "^\\*(\\d+) [regsub -all {[][\\.*+?^$(){}|]} $spef_instance {\\&}]\$" $names -> index]} {
            error "eco: $instance is not in the name map of $source"
        }
        set new_index [incr last]
        append added "*$new_index $new_instance\n"
        set count [regsub -all "\\*$index:$pin\(?=\\s\)" $text "*$new_index:$new_pin" text]
        if {$count == 0} {
            error "eco: $instance/$pin has no entry in $source"
        }
    }
    set map_start [string first "\n*NAME_MAP\n" $text]
    set text [string replace $text $map_start [expr {$map_start + 10}] "\n*NAME_MAP\n$added"]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    puts "eco: [llength $moves] load pins moved in [file tail $target]"
}

# ------------------------------------------------------------------------------
# Core clock skew
# ------------------------------------------------------------------------------

# Each leaf of the core clock (a leaf buffer or a clone of a unit, bank or
# SRAM port gate) with the
# earliest and latest arrival at ss of the sinks it drives
proc core_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set clone [expr {[string match *_clone_* $name] && [string match *lclkp* [[$inst getMaster] getName]]}]
        if {![string match clk_leaf_* $name] && !$clone} {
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

if {!$resume} {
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
set abutted [llength [abutted_left_edges]]
puts [format "eco: routed setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance misses, %d antenna nets, %d guarded cells abutted" \
    $setup_wns $hold_wns $slew_misses $cap_misses $antenna_nets $abutted]

# One round mends what extraction shows: slew and load first, then setup,
# then hold, then antennas. Only new and resized cells move, and only their
# nets are routed again.
set eco_route 0
if {$setup_wns < $eco_setup_margin || $hold_wns < 0.0 || $slew_misses > 0 || $cap_misses > 0 || $antenna_nets > 0
    || $skew > $eco_skew_target || $abutted > 0} {

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental

    # Routing leaves some leaves earlier than the tree's balance gave. Each
    # leaf whose earliest sink lies more than the target below the latest
    # sink gets delay buffers at its input, as many as keep its own latest
    # sink no later than the block's.
    set added 0
    set moved_loads {}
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
        set leaf_pin [list [$inst getName] [[$input getMTerm] getName]]
        set box [$input getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set index 0} {$index < $count} {incr index} {
            set name clk_balance_eco_$added
            set load [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
            insert_buffer -buffer_cell $eco_balance_buffer -load_pins $load \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            set net [$input getNet]
            $net setSigType CLOCK
            set buffer {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            set input [$buffer findITerm A]
            incr added
        }
        if {$count > 0} {
            lappend moved_loads [list {*}$leaf_pin [[$input getInst] getName] A]
        }
    }
    puts "eco: $added delay buffers at early clock leaves"
    global_connect

    # Those edits leave the estimator's record of changed nets open, which
    # repair refuses (EST-0104), so the estimate is made again and the
    # extraction read over it once more. The outermost delay buffer of a
    # leaf stands where the leaf's input stood on the routed net, so the
    # extraction's entries of that pin are moved to the buffer's input.
    # The routed net then stays fully annotated and only the short nets
    # behind the buffer take the estimate.
    foreach corner [dict keys $corners] {
        move_spef_loads $build/eco/5_3_fill.$corner.spef \
            $build/eco/5_3_fill_moved.$corner.spef $moved_loads
    }
    read_stage_spef 5_3_fill_moved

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
            && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $npc_guarded_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    foreach master $npc_guarded_cells {
        set_placement_padding -masters $master -left 1
    }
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
    set eco_route 1
}
}

if {$resume || $eco_route} {
    route_eco

    # A gate pin that stays over the antenna rule after routing gets a diode
    # of its own beside it, and its net is routed again. Global-route repair
    # adds none to a net that has a diode already (GRT-0243), and a diode
    # elsewhere on the net leaves a gate unprotected whose wire reaches it
    # only through a higher layer.
    for {set round 0} {1} {incr round} {
        set pins [antenna_gate_pins $build/reports/eco_antenna_$round.rpt]
        puts "eco: antenna round $round, [dict size $pins] gate pins over the rule"
        if {$pins eq "" || $round == $eco_antenna_rounds} {
            break
        }
        global_route -start_incremental
        add_gate_diodes $pins
        global_route -end_incremental
        route_eco
    }
    if {$pins ne ""} {
        error "eco: [dict size $pins] gate pins over the antenna rule after $eco_antenna_rounds rounds, first [lindex [dict keys $pins] 0]"
    }
}

filler_placement $fill_cells
set npc_pieces 0
mend_left_edges
global_connect
# Antenna repair places its diodes after the legalization, so a guarded
# cell can end up with a diode on its left. Those are listed; the kit's
# deck in the sign-off judges them.
foreach name [abutted_left_edges] {
    puts "eco: $name abuts a [left_neighbour $name] on its left"
}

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

# A Verilog netlist cannot declare a net and a cell of one name, which a
# database from an older clock script can hold.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their cells"

write_db $build/6_final.odb
