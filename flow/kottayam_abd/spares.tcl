# ==============================================================================
# spares.tcl  kottayam_abd spare cell groups for metal fixes
# ==============================================================================

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# About 1% of the 50,000 placed cells, at nine cells to a group.
set spare_groups   56
set spare_prefix   spare

# Each group also holds one tie cell of the kind in tie_cell.
set spare_contents {
    sky130_fd_sc_hd__inv_2     2
    sky130_fd_sc_hd__nand2_2   2
    sky130_fd_sc_hd__nor2_2    2
    sky130_fd_sc_hd__mux2_1    1
    sky130_fd_sc_hd__sdfxtp_1  1
}

proc spare_area {} {
    global spare_groups spare_contents tie_cell
    set db [ord::get_db]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach {name count} [concat $spare_contents [list [lindex $tie_cell 0] 1]] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return [expr {$spare_groups * $area}]
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Every input of a group, the flop's CLK among them, hangs on the low output
# of the group's own tie cell. A tied clock keeps the flop off the clock tree
# and out of its power; a fix that uses the flop moves CLK to a nearby leaf
# net. Outputs stay open. The database refuses to connect a pin of a
# dont_touch cell or net (ODB-0369, ODB-0370), so a fix clears the mark on
# what it rewires first.
proc insert_spares {} {
    global spare_groups spare_prefix spare_contents tie_cell macro_halo
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set core  [$block getCoreArea]
    set tie_master [$db findMaster [lindex $tie_cell 0]]
    set tie_low    [lindex $tie_cell 2]

    # Band between the macro rows, less the halos
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set south_top {}
    set north_bottom {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $middle} {
            if {$south_top eq "" || [$box yMax] > $south_top} {
                set south_top [$box yMax]
            }
        } elseif {$north_bottom eq "" || [$box yMin] < $north_bottom} {
            set north_bottom [$box yMin]
        }
    }
    set halo   [expr {round($macro_halo * $units)}]
    set low    [expr {$south_top + $halo}]
    set high   [expr {$north_bottom - $halo}]
    set width  [expr {double([$core xMax] - [$core xMin])}]
    set height [expr {double($high - $low)}]

    # Grid rows are chosen so that the pitch comes out near square, and each
    # row's share of the groups is spread evenly along it.
    set rows [expr {max(1, round(sqrt($spare_groups * $height / $width)))}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set masters {}
    foreach {name count} $spare_contents {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        regsub {^sky130_fd_sc_hd__(.*)_\d+$} $name {\1} kind
        for {set i 0} {$i < $count} {incr i} {
            lappend masters [list $master ${kind}_$i]
        }
    }
    set group_width [expr {[$tie_master getWidth] + 2 * $site_width}]
    foreach entry $masters {
        incr group_width [[lindex $entry 0] getWidth]
    }

    set group 0
    set cells 0
    set area 0.0
    set kept {}
    for {set row 0} {$row < $rows} {incr row} {
        set first [expr {$spare_groups * $row / $rows}]
        set in_row [expr {$spare_groups * ($row + 1) / $rows - $first}]
        set y [expr {$low + ($row + 0.5) * $height / $rows}]
        set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
        for {set column 0} {$column < $in_row} {incr column} {
            set x [expr {[$core xMin] + ($column + 0.5) * $width / $in_row - $group_width / 2.0}]
            set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]

            # Tie cell first, one site clear of its neighbours
            set tie [odb::dbInst_create $block $tie_master ${spare_prefix}_${group}_tie]
            $tie setLocation [expr {$x + $site_width}] $y
            set x [expr {$x + [$tie_master getWidth] + 2 * $site_width}]
            set net [odb::dbNet_create $block ${spare_prefix}_${group}_tie_low]
            [$tie findITerm $tie_low] connect $net
            set group_cells [list $tie]

            foreach entry $masters {
                lassign $entry master suffix
                set inst [odb::dbInst_create $block $master ${spare_prefix}_${group}_$suffix]
                $inst setLocation $x $y
                set x [expr {$x + [$master getWidth]}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
                lappend group_cells $inst
            }

            foreach inst $group_cells {
                $inst setPlacementStatus PLACED
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
                lappend kept $inst
                incr cells
            }
            lappend kept $net
            incr group
        }
    }

    # global_connect skips a cell marked dont_touch (ODB-0383), so the
    # supplies are joined before the groups are kept from repair.
    global_connect
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts [format "spares: %d groups, %d cells, %.1f um2" $group $cells $area]
}
