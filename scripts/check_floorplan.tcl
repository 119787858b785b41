# ==============================================================================
# check_floorplan.tcl  placed database against floorplan and scan targets
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization 46.0
set target_aspect      1.5
set target_gap         60.0
set target_keepout     10.0
set target_top_layer   met4
set target_grid_layer  met5
set target_chains      8

set failures 0
proc result {ok item detail} {
    puts [format "check: %-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core   [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# The starting point is the netlist that enters the floorplan, cell and
# macro area over core area.
set areas {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set areas [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set channel [open $build/1_scan.v]
set netlist [read $channel]
close $channel
set start_area 0.0
foreach {line master} [regexp -all -line -inline {^\s*(sky130_\w+)\s+\S+\s*\(} $netlist] {
    set start_area [expr {$start_area + [dict get $areas $master]}]
}
source flow/$design/spares.tcl
set start_area [expr {$start_area + [spare_area]}]
set utilization [expr {100.0 * $start_area / ($core_w * $core_h)}]
result [expr {abs($utilization - $target_utilization) <= 0.5}] utilization \
    [format "%.2f%% at the start, target %.0f%%" $utilization $target_utilization]
result [expr {$core_utilization == $target_utilization}] utilization_setting "flow sets $core_utilization%"

set aspect [expr {$core_w / $core_h}]
result [expr {abs($aspect - $target_aspect) <= 0.01}] aspect \
    [format "core %.2f x %.2f um, %.3f to 1" $core_w $core_h $aspect]

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

set rows {south {} north {}}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne $block_macro} {
        result 0 macro_master "$name is a $master"
        continue
    }
    if {[regexp {^u_sample_buffer\.g_macro\\?\[(\d+)\\?\]\.} $name -> index]} {
        set order [expr {$index % 4}]
        set side [expr {$index < 4 ? "south" : "north"}]
    } elseif {[regexp {^u_metric_buffer\.g_macro\\?\[(\d+)\\?\]\.} $name -> index]} {
        set order 4
        set side [expr {$index == 0 ? "south" : "north"}]
    } else {
        result 0 macro_name "$name belongs to neither buffer"
        continue
    }
    dict lappend rows $side [list $order $inst]
}

foreach side {south north} orient {R0 MX} {
    set row [lsort -integer -index 0 [dict get $rows $side]]
    result [expr {[llength $row] == 5}] macros_$side "[llength $row] macros"
    set previous ""
    set expected 0
    foreach entry $row {
        lassign $entry order inst
        set box [$inst getBBox]
        set name [$inst getName]
        result [expr {[$inst getOrient] eq $orient}] orientation "$name [$inst getOrient], target $orient"
        if {$side eq "south"} {
            set edge [um [expr {[$box yMin] - [$core yMin]}]]
        } else {
            set edge [um [expr {[$core yMax] - [$box yMax]}]]
        }
        result [expr {$edge >= $macro_edge_channel - 1.0 && $edge <= $macro_edge_channel + 1.0}] edge_channel \
            [format "%s %.2f um from the %s core edge" $name $edge $side]
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            result [expr {$gap >= $target_gap - 0.5}] gap [format "%.2f um west of %s" $gap $name]
        }
        set previous $inst
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# The keep-out is made by cutting the rows, so no row may enter it. Cells are
# judged once they are legalized, since global placement leaves some in it.
set keepout [expr {round($target_keepout * $dbu)}]
set rings {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend rings [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
proc in_ring {box rings} {
    foreach ring $rings {
        lassign $ring x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return 1
        }
    }
    return 0
}

set rows_inside 0
set row_heights {}
foreach row [$block getRows] {
    incr rows_inside [in_ring [$row getBBox] $rings]
    dict set row_heights [lindex [$row getOrigin] 1] 1
}
result [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows within $target_keepout um of a macro"

set legal 1
set inside 0
foreach cell $cells {
    if {![$cell isPlaced]} {
        continue
    }
    if {![dict exists $row_heights [lindex [$cell getOrigin] 1]]} {
        set legal 0
    }
    incr inside [in_ring [$cell getBBox] $rings]
}
if {$legal} {
    result [expr {$inside == 0}] keepout "$inside cells within $target_keepout um of a macro"
} else {
    puts "check: note keepout                not legalized yet, $inside cells within $target_keepout um of a macro"
}
result [expr {$macro_halo >= $target_keepout}] keepout_setting "flow halo $macro_halo um"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die [$block getDieArea]
proc box_side {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set south_row [lsort -integer -index 0 [dict get $rows south]]
set north_row [lsort -integer -index 0 [dict get $rows north]]
set band_low  [[lindex $south_row 0 1] getBBox]
set band_high [[lindex $north_row 0 1] getBBox]
set band_low  [$band_low yMax]
set band_high [$band_high yMin]

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side [box_side $box]
    set layer [[$box getTechLayer] getName]
    if {[string match sample_* $name]} {
        set target west
    } elseif {[string match report_* $name] || [string match ring_* $name]} {
        set target east
    } else {
        set target south
    }
    if {$side ne $target} {
        lappend wrong "$name on the $side edge"
    }
    if {$target in {west east} && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
        lappend wrong "$name outside the band between the rows"
    }
    if {$layer eq $target_grid_layer} {
        lappend wrong "$name on $layer"
    }
    if {$target eq "south"} {
        lappend south_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
result [expr {[llength $wrong] == 0}] pin_sides [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "every pin on its edge"}]

# The clock and test pins sit in one south gap, the one nearest the centroid
# of the placed registers.
set gaps {}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
    lappend gaps [list [[lindex $west 1] getBBox] [[lindex $east 1] getBBox]]
}
set pin_gap -1
set index 0
foreach gap $gaps {
    lassign $gap west east
    set in_gap 1
    foreach x $south_x {
        if {$x < [$west xMax] || $x > [$east xMin]} {
            set in_gap 0
        }
    }
    if {$in_gap} {
        set pin_gap $index
    }
    incr index
}
result [expr {$pin_gap >= 0}] south_gap "clock and test pins in gap $pin_gap from the west"

set sum 0.0
set count 0
foreach cell $cells {
    if {[[$cell getMaster] isSequential] && [$cell isPlaced]} {
        set sum [expr {$sum + [lindex [$cell getLocation] 0]}]
        incr count
    }
}
if {$count > 0 && $pin_gap >= 0} {
    set centroid [expr {$sum / $count}]
    set nearest -1
    set best {}
    set index 0
    foreach gap $gaps {
        lassign $gap west east
        set distance [expr {abs(([$west xMax] + [$east xMin]) / 2.0 - $centroid)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    set fraction [expr {($centroid - [$core xMin]) / double([$core dx])}]
    result [expr {$nearest == $pin_gap}] register_centroid \
        [format "registers centred at %.2f of the core width, nearest gap %d" $fraction $nearest]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

result [expr {$signal_layers eq "met1-$target_top_layer" && [lindex [split $clock_layers -] end] eq $target_top_layer}] \
    routing_setting "signals $signal_layers, clock $clock_layers"

# Wire shapes are not open to Tcl, so a routed database is judged from the
# DEF that the flow writes beside it, NETS section only.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set signal_on_grid 0
if {$routed} {
    set def [file rootname $database].def
    if {![file exists $def]} {
        result 0 signal_layers "routed database without its DEF $def"
        set signal_on_grid -1
    } else {
        set channel [open $def]
        set in_nets 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            } elseif {[regexp {^END NETS} $line]} {
                break
            } elseif {$in_nets && [regexp "\\m$target_grid_layer\\M" $line]} {
                incr signal_on_grid
            }
        }
        close $channel
    }
}
if {$signal_on_grid >= 0} {
    result [expr {$signal_on_grid == 0}] signal_layers "$signal_on_grid signal route lines on $target_grid_layer"
}

set grid_top ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $target_grid_layer} {
                set grid_top $target_grid_layer
            }
        }
    }
}
result [expr {$grid_top eq $target_grid_layer}] grid_layer "supply straps on $target_grid_layer"

# The grid writes each met5 strap as a pin shape. Every supply net must reach
# both the west and the east die edge, on met5 alone.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    set west 0
    set east 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            incr west [expr {[$box xMin] <= [$die xMin]}]
            incr east [expr {[$box xMax] >= [$die xMax]}]
        }
    }
    set layers [lsort -unique $layers]
    result [expr {$layers eq $target_grid_layer && $west && $east}] supply_pins \
        "[$bterm getName] on $layers, $west shapes at the west edge and $east at the east"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain starts at a scan_in port and reaches the SCD pin of its first flop,
# possibly through buffers. Until the flow stitches the chains, every SCD
# loops to its own flop's output and no scan_in port reaches one.
proc reaches_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return 1
        }
        set inst [$iterm getInst]
        if {$depth > 0 && [llength [lsearch -all -inline [lmap term [$inst getITerms] {$term isInputSignal}] 1]] == 1} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan_input [$output getNet] [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set chains 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [reaches_scan_input [$bterm getNet] 4]} {
        incr chains
    }
}
if {$chains == 0} {
    puts "check: note chains                 not stitched yet, no scan_in port reaches a scan flop"
} else {
    result [expr {$chains == $target_chains}] chains "$chains of $target_chains scan_in ports reach a scan flop"
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: floorplan and scan targets hold"
