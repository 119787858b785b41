# ==============================================================================
# check_lef_pins.tcl  abstract pins against the placed pins
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set lef_path $build/views/$design.lef
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]

set failures 0
proc result {ok item detail} {
    puts [format "views: %-4s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

# Bit-blasted netlists escape the index brackets, so names are compared bare.
proc bare {name} {
    return [string map {\\ ""} $name]
}

proc side {x1 y1 x2 y2 width height} {
    set edge 0.001
    if {$x1 <= $edge} { return west }
    if {$x2 >= $width - $edge} { return east }
    if {$y1 <= $edge} { return south }
    if {$y2 >= $height - $edge} { return north }
    return inside
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set channel [open $lef_path]
set lines [split [read $channel] \n]
close $channel

set lef_pins {}
set obstructions {}
set pin ""
set layer ""
set in_obs 0
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> lef_w lef_h]} {
        continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin [bare $name]
        dict set lef_pins $pin {}
        continue
    }
    if {[regexp {^  END (\S+)$} $line]} {
        set pin ""
        continue
    }
    if {[regexp {^  OBS$} $line]} {
        set in_obs 1
        continue
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        if {$pin ne ""} {
            dict lappend lef_pins $pin [list $layer [side $x1 $y1 $x2 $y2 $lef_w $lef_h]]
        } elseif {$in_obs} {
            dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
        }
    }
}

set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
result [expr {abs($lef_w - $die_w) < 0.001 && abs($lef_h - $die_h) < 0.001}] size \
    [format "abstract %s x %s um, die %.3f x %.3f um" $lef_w $lef_h $die_w $die_h]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set placed {}
set wrong {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [bare [$bterm getName]]
    set layers {}
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            set where [side [expr {double([$box xMin] - [$die xMin]) / $dbu}] \
                [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
                [expr {double([$box xMax] - [$die xMin]) / $dbu}] \
                [expr {double([$box yMax] - [$die yMin]) / $dbu}] $die_w $die_h]
            if {$where ne "inside"} {
                lappend sides $where
            }
        }
    }
    set layers [lsort -unique $layers]
    set sides [lsort -unique $sides]
    dict set placed $name 1
    if {![dict exists $lef_pins $name]} {
        lappend wrong "$name has no LEF pin"
        continue
    }
    set lef_layers [lsort -unique [lmap shape [dict get $lef_pins $name] {lindex $shape 0}]]
    set lef_sides {}
    foreach shape [dict get $lef_pins $name] {
        if {[lindex $shape 1] ne "inside"} {
            lappend lef_sides [lindex $shape 1]
        }
    }
    set lef_sides [lsort -unique $lef_sides]
    if {$layers ne $lef_layers} {
        lappend wrong "$name on $lef_layers in the LEF, placed on $layers"
    }
    if {[llength $sides] == 0} {
        lappend wrong "$name placed off the die edge"
    }
    foreach where $sides {
        if {$where ni $lef_sides} {
            lappend wrong "$name placed on the $where edge, LEF on [join $lef_sides /]"
        }
    }
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        dict incr counts "[join $sides /] [join $layers /]"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $placed $name]} {
        lappend wrong "LEF pin $name is no port of the database"
    }
}
result [expr {[llength $wrong] == 0}] pins \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "[dict size $placed] ports, each with a LEF pin on its layer and edge"}]
dict for {where count} $counts {
    puts [format "views: note %-14s %4d signal pins on the %s" sides $count $where]
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Signal layers are blocked over the whole core, met5 over its straps only.
foreach layer {met1 met2 met3 met4} {
    set whole 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $box x1 y1 x2 y2
        if {($x2 - $x1) * ($y2 - $y1) >= 0.9 * $die_w * $die_h} {
            set whole 1
        }
    }
    result $whole obstruction "$layer [expr {$whole ? "blocked over the block" : "not blocked over the block"}]"
}
set straps [expr {[dict exists $obstructions met5] ? [dict get $obstructions met5] : {}}]
set largest 0.0
foreach box $straps {
    lassign $box x1 y1 x2 y2
    set largest [expr {max($largest, min($x2 - $x1, $y2 - $y1))}]
}
result [expr {[llength $straps] > 0 && $largest <= $strap5_width + 0.001}] obstruction \
    [format "met5 blocked over %d strap shapes, none wider than %.2f um" [llength $straps] $largest]

if {$failures} {
    puts "views: $failures failures in the abstract"
    exit 1
}
puts "views: abstract agrees with the placed pins"
