# ==============================================================================
# clock.tcl  kottayam_abd clock trunks, taps and leaves
# ==============================================================================

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# The core clock enters in the south gap between two macros. Every sink sees
# the same five cells after the pin:
#   trunk     one for each spine buffer, side by side at the pin in the
#             south channel, each driving its own wire up the gap
#   spine     one for each quarter of the band, 4 in all
#   tap       one for each group of up to 12 branches in half a column of
#             the band
#   branch    a buffer for each group of up to 10 nearby leaves
#   leaf      a buffer for a cluster of up to 16 free-running sinks, or a
#             clone of the clock gate for a cluster of up to 8 of its
#             gated sinks
# At ss a stage costs 0.35 to 1.0 ns, and the tree builder's binary H-tree
# needed ten stages here (4.1 ns), so the tree is made wide and shallow.
# Cloning each gate at the leaves keeps gated and free sinks at the same
# depth, and puts the gate's weak output on a short net. The trunk's long
# wires are driven by buf_16, which is faster than clkbuf_16 at such loads.
set trunk_buffer   sky130_fd_sc_hd__buf_16
set spine_buffer   sky130_fd_sc_hd__buf_16
set tap_buffer     sky130_fd_sc_hd__clkbuf_16
set branch_buffer  sky130_fd_sc_hd__clkbuf_16
set leaf_buffer    sky130_fd_sc_hd__clkbuf_8
set gate_cell      sky130_fd_sc_hd__sdlclkp_4

# A small clone is an sdlclkp_1, 3.75 um2 less than sdlclkp_4 and as fast
# at ss up to about 13 fF. Its output slew at tt is 0.10 ns at 8.8 fF and
# 0.23 ns at 22.9 fF, against the 150 ps limit at the clock pins. A clone's
# load is taken as 1.8 fF a sink and 0.17 fF a micron of its span. On
# route-9, clones taken as 11 to 13 fF gave up to 0.189 ns at tt, and those
# of 9 fF or less at most 0.125 ns, so the limit is 9 fF. A clone that
# clocks an SRAM port has one sink whose pin and wire the estimate does not
# see (up to 0.154 ns at tt on route-9), and is never small.
set small_gate_cell  sky130_fd_sc_hd__sdlclkp_1
set small_gate_load  9.0

set tap_columns    8
set tap_rows       2
set spine_count    4

# Leaves and branches are cut by halving along the longer side until each
# holds few enough members within a span (width plus height). A leaf of 16
# sinks within 100 um is about 50 fF, which keeps the sink slew at tt under
# 150 ps. A gate clone drives less than a clock buffer, so it takes fewer.
set leaf_size          16
set gated_leaf_size    8
set leaf_span          100.0
set gated_leaf_span    80.0
set branch_size        10
set branch_span        400.0
set tap_size           12

# clk_ring has 286 flops timed at 100 ns. Its tree comes from the tree
# builder below one root buffer at its pin. The builder skips a net whose
# driver is a clock buffer, so that root is a plain buffer.
set ring_buffer    sky130_fd_sc_hd__buf_16
set tree_buffers   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_buffer    sky130_fd_sc_hd__clkbuf_16

# The trunk runs with twice the width and twice the spacing of met3 and met4.
set trunk_rule     clock_trunk_2w2s

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDefUnits]))}]
}

# The band lies between the top of the south macro row and the bottom of
# the north one.
proc band_limits {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
    set south_low {}
    set south_top {}
    set north_bottom {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set low  [um [$box yMin]]
        set high [um [$box yMax]]
        if {$low < $middle} {
            if {$south_top eq "" || $high > $south_top} {
                set south_top $high
            }
            if {$south_low eq "" || $low < $south_low} {
                set south_low $low
            }
        } elseif {$north_bottom eq "" || $low < $north_bottom} {
            set north_bottom $low
        }
    }
    return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] $south_low $south_top $north_bottom]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# Construction helpers
# ------------------------------------------------------------------------------

# A net takes its driver's name with a suffix, because a Verilog netlist
# cannot declare a net and a cell of one name.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc new_cell {master_name name location} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_buffer {master_name name location input output} {
    set inst [new_cell $master_name $name $location]
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm X] connect $output
    return $inst
}

# Members are {x y item} lists. The set is cut across its longer side,
# in proportion to the number of parts it needs, until no part holds more
# than size members or spans more than span.
proc bisect {members size {span 1e9}} {
    set xs [lsort -real [lmap member $members {lindex $member 0}]]
    set ys [lsort -real [lmap member $members {lindex $member 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $members] <= 1 || ([llength $members] <= $size && $width + $height <= $span)} {
        return [list $members]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set members [lsort -real -index $index $members]
    set parts [expr {max(2, int(ceil([llength $members] / double($size))))}]
    set half [expr {int(round([llength $members] * ($parts / 2) / double($parts)))}]
    return [concat [bisect [lrange $members 0 [expr {$half - 1}]] $size $span] \
                   [bisect [lrange $members $half end] $size $span]]
}

proc centroid {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc move_sinks {members net} {
    foreach member $members {
        set sink [lindex $member 2]
        $sink disconnect
        $sink connect $net
    }
}

# Members are {x y input} lists of the cells below. Each returned member is
# the new buffer's {x y input}.
proc build_level {prefix members size master {span 1e9}} {
    set level {}
    set count 0
    foreach group [bisect $members $size $span] {
        set centre [centroid $group]
        set name ${prefix}_$count
        set net [new_net $name]
        set buffer [new_buffer $master $name $centre NULL $net]
        move_sinks $group $net
        lappend level [concat $centre [list [$buffer findITerm A]]]
        incr count
    }
    return $level
}

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

proc build_core_clock {port} {
    set block [ord::get_db_block]
    lassign [band_limits] core_x0 core_y0 core_x1 south_low south_top north_bottom
    set pin [$block findBTerm $port]
    set pin_box [$pin getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

    # Sinks: every flop and macro clock pin on the port's net or behind one
    # of its clock gates
    set port_net [$pin getNet]
    set groups [dict create free {}]
    set gates {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match *lclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
            set members {}
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend members [concat [pin_location $sink] [list $sink]]
                }
            }
            dict set groups $inst $members
        } else {
            dict lappend groups free [concat [pin_location $iterm] [list $iterm]]
        }
    }

    # Leaves: a buffer for free-running sinks, a gate clone for gated ones,
    # each at the centroid of its cluster
    set leaves {}
    dict for {owner members} $groups {
        set count 0
        set size [expr {$owner eq "free" ? $::leaf_size : $::gated_leaf_size}]
        set span [expr {$owner eq "free" ? $::leaf_span : $::gated_leaf_span}]
        foreach cluster [bisect $members $size $span] {
            set centre [centroid $cluster]
            if {$owner eq "free"} {
                set name ${port}_leaf_$count
                set net [new_net $name]
                set leaf [new_buffer $::leaf_buffer $name $centre NULL $net]
                set input [$leaf findITerm A]
            } else {
                set name [string map {.u_cell {}} [$owner getName]]_clone_$count
                set net [new_net $name]
                set xs [lsort -real [lmap member $cluster {lindex $member 0}]]
                set ys [lsort -real [lmap member $cluster {lindex $member 1}]]
                set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
                set load [expr {1.8 * [llength $cluster] + 0.17 * $extent}]
                foreach member $cluster {
                    if {[[[[lindex $member 2] getInst] getMaster] isBlock]} {
                        set load inf
                    }
                }
                set master [expr {$load <= $::small_gate_load ? $::small_gate_cell : $::gate_cell}]
                set leaf [new_cell $master $name $centre]
                [$leaf findITerm GATE] connect [[$owner findITerm GATE] getNet]
                [$leaf findITerm SCE] connect [[$owner findITerm SCE] getNet]
                [$leaf findITerm GCLK] connect $net
                set input [$leaf findITerm CLK]
            }
            move_sinks $cluster $net
            lappend leaves [concat $centre [list $input]]
            incr count
        }
    }

    # The original gates are left without loads.
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $gated_net
    }

    # Taps: a grid of columns and rows over the core, split at the band's
    # centre. Each tap's leaves are halved into branches.
    set band_centre [expr {($south_top + $north_bottom) / 2.0}]
    set column_width [expr {($core_x1 - $core_x0) / $::tap_columns}]
    set cells [dict create]
    foreach leaf $leaves {
        lassign $leaf x y
        set column [expr {min($::tap_columns - 1, max(0, int(($x - $core_x0) / $column_width)))}]
        set row [expr {$::tap_rows == 1 ? 0 : ($y < $band_centre ? 0 : 1)}]
        dict lappend cells [list $column $row] $leaf
    }
    set branches {}
    set taps {}
    set ::tap_nets {}
    foreach key [lsort [dict keys $cells]] {
        lassign $key column row
        set cell_branches [build_level ${port}_branch_${column}_$row [dict get $cells $key] \
            $::branch_size $::branch_buffer $::branch_span]
        set branches [concat $branches $cell_branches]
        foreach tap [build_level ${port}_tap_${column}_$row $cell_branches $::tap_size $::tap_buffer] {
            lappend taps [concat $tap [list $column]]
            lappend ::tap_nets [[[[[lindex $tap 2] getInst] findITerm X] getNet] getName]
        }
    }
    set ::branch_nets [lmap branch $branches {[[[[lindex $branch 2] getInst] findITerm X] getNet] getName}]

    # Spine buffers: one for each group of columns
    set spine_groups [dict create]
    foreach tap $taps {
        dict lappend spine_groups [expr {[lindex $tap 3] * $::spine_count / $::tap_columns}] [lrange $tap 0 2]
    }
    set spines {}
    dict for {group members} $spine_groups {
        set spines [concat $spines [build_level ${port}_spine_$group $members [llength $members] $::spine_buffer]]
    }

    # Trunks: one for each spine buffer, side by side at the pin
    set trunk_nets [list $port]
    set count 0
    foreach spine $spines {
        set trunk [new_net ${port}_trunk_$count]
        set location [list [expr {$pin_x + 6.0 * ($count - ([llength $spines] - 1) / 2.0)}] [expr {($core_y0 + $south_low) / 2.0}]]
        new_buffer $::trunk_buffer ${port}_trunk_$count $location $port_net $trunk
        [lindex $spine 2] connect $trunk
        lappend trunk_nets [$trunk getName] [[[[[lindex $spine 2] getInst] findITerm X] getNet] getName]
        incr count
    }

    set clones [llength [lsearch -all -glob [lmap leaf $leaves {[[lindex $leaf 2] getInst] getName}] *_clone_*]]
    puts "clock: $port has [llength $spines] spine buffers, [llength $taps] taps, [llength $branches] branches and [llength $leaves] leaves, $clones of them gate clones"
    return $trunk_nets
}

# ------------------------------------------------------------------------------
# Ring clock
# ------------------------------------------------------------------------------

proc build_ring_clock {port} {
    set block [ord::get_db_block]
    lassign [band_limits] core_x0 core_y0 core_x1 south_low south_top north_bottom
    set pin [$block findBTerm $port]
    set pin_box [$pin getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set port_net [$pin getNet]

    set root [new_net ${port}_trunk_0]
    set buffer [new_cell $::ring_buffer ${port}_trunk_0 [list $pin_x [expr {($core_y0 + $south_low) / 2.0}]]]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $root
    return [list $port [$root getName]]
}

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# Leaves differ in load, and a gate clone is slower than a buffer, so each
# leaf whose mean latency lies more than a step below its target gets a
# chain of delay buffers at its input, as many as the shortfall holds. The
# target is the latest leaf of its branch, less an allowance, taken once in
# the first round: a target that follows the latest head ratchets upward,
# since a chain can overshoot by one buffer. The branches are then balanced
# the same way against the latest branch of the block.
#
# The allowance keeps the chains below the latest head. On route-3 every
# one of the 1,543 leaves had a chain on its path, and the chains, placed
# against the placement estimate, came out up to 0.52 ns slower on the
# extraction with the kit's rules (3.592 ns insertion against 3.070 ns for
# the latest path without its chains). The ECO stage balances the early
# leaves again on extracted parasitics, against its own skew target.
set balance_buffer       sky130_fd_sc_hd__clkbuf_2
set balance_buffer_delay 0.2
set balance_step         0.15
set balance_rounds       4
set balance_allowance    {leaf 0.15 branch 0.25}

proc head_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

# The head of a clock net at a level is the cell whose input lies on one of
# the level's nets.
proc head_of {net} {
    global head_cache
    set key [$net getName]
    if {[info exists head_cache($key)]} {
        return $head_cache($key)
    }
    set head {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [head_input $inst]

        # A spare flop's clock comes from a tie cell, outside the tree.
        if {$input eq "NULL"} {
            break
        }
        set upper [$input getNet]
        if {$upper eq "NULL"} {
            break
        }
        if {[dict exists $::level_nets [$upper getName]]} {
            set head [list [$inst getName] [$upper getName]]
        } else {
            set head [head_of $upper]
        }
    }
    set head_cache($key) $head
    return $head
}

proc head_latencies {} {
    global head_cache
    array unset head_cache
    set sums [dict create]
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pins {clk0 clk1}
        } elseif {[string match sky130_fd_sc_hd__*df* [$master getName]]} {
            set pins {CLK}
        } else {
            continue
        }
        foreach pin $pins {
            set head [head_of [[$inst findITerm $pin] getNet]]
            if {$head eq ""} {
                continue
            }
            set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
            dict incr counts $head
            if {![dict exists $sums $head]} {
                dict set sums $head 0.0
            }
            dict set sums $head [expr {[dict get $sums $head] + $arrival}]
        }
    }
    set means {}
    dict for {head sum} $sums {
        lappend means [concat $head [expr {$sum / [dict get $counts $head]}]]
    }
    return [lsort -real -index 2 $means]
}

proc balance_level {level nets scope} {
    set block [ord::get_db_block]
    set ::level_nets [dict create]
    foreach net $nets {
        dict set ::level_nets $net 1
    }
    set added 0
    set allowance [dict get $::balance_allowance $level]
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        set means [head_latencies]
        if {$round == 0} {
            set latest [dict create]
            foreach head $means {
                lassign $head name upper mean
                set key [expr {$scope eq "global" ? "all" : $upper}]
                if {![dict exists $latest $key] || $mean > [dict get $latest $key]} {
                    dict set latest $key $mean
                }
            }
        }
        puts [format "clock: %s round %d, means from %.3f ns (%s) to %.3f ns (%s)" $level $round \
            [lindex $means 0 2] [lindex $means 0 0] [lindex $means end 2] [lindex $means end 0]]
        set changed 0
        foreach head $means {
            lassign $head name upper mean
            set key [expr {$scope eq "global" ? "all" : $upper}]
            set shortfall [expr {[dict get $latest $key] - $allowance - $mean}]
            if {$shortfall <= $::balance_step} {
                continue
            }
            set count [expr {max(1, int($shortfall / $::balance_buffer_delay))}]
            set input [head_input [$block findInst $name]]
            set location [pin_location $input]
            for {set index 0} {$index < $count} {incr index} {
                set buffer_name clk_balance_${level}_$added
                set net [new_net $buffer_name]
                set above [$input getNet]
                $input disconnect
                $input connect $net
                set buffer [new_buffer $::balance_buffer $buffer_name $location $above $net]
                set input [$buffer findITerm A]
                incr added
            }
            set changed 1
        }
        if {!$changed} {
            break
        }
        estimate_parasitics -placement
    }
    puts "clock: $added balance buffers at the $level level"
}

proc balance_branches {} {
    balance_level leaf $::branch_nets branch
    balance_level branch $::tap_nets global
}
