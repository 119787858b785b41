# ==============================================================================
# global.tcl  timing-driven global placement
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb
read_kit_liberty
read_mode func
set_estimate_rc
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell for the whole netlist. Each load gets its own
# before placement, so no constant net crosses the die.
set tie_master [lindex $tie_cell 0]
repair_tie_fanout $tie_master/[lindex $tie_cell 1]
repair_tie_fanout $tie_master/[lindex $tie_cell 2]

# conb_1 beside some cells breaks the kit's npc.2 rule. One site each side
# keeps it apart.
set_placement_padding -masters $tie_master -left 1 -right 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Seeds: each cell of a unit near the centre of its unit's part of the
# band, the rest near the band's centre. The seeds are packed, so that the
# placer spreads them from there as it would from its own start.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top {}
set north_bottom {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < $middle} {
            if {$south_top eq "" || [$box yMax] > $south_top} {
                set south_top [$box yMax]
            }
        } elseif {$north_bottom eq "" || [$box yMin] < $north_bottom} {
            set north_bottom [$box yMin]
        }
    }
}
expr {srand(1)}
set seed_spread [expr {20.0 * [$block getDefUnits]}]
set width [expr {[$core xMax] - [$core xMin]}]
set seeded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    set low 0.4
    set high 0.6
    foreach {pattern from to} $unit_seeds {
        if {[string match ${pattern}* $unit]} {
            set low $from
            set high $to
            incr seeded
            break
        }
    }
    set x [expr {int([$core xMin] + $width * ($low + $high) / 2.0 + (rand() - 0.5) * $seed_spread)}]
    set y [expr {int(($south_top + $north_bottom) / 2.0 + (rand() - 0.5) * $seed_spread)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "global: $seeded cells seeded in their units' parts of the band"

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# Timing-driven placement adds buffers with no supply connection.
global_connect

write_db $build/3_1_global.odb
write_stage_report global func
