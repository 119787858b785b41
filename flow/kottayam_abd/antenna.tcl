# ==============================================================================
# antenna.tcl  buffers in place of long diode runs at global route
# ==============================================================================
#
# The side-area ratio of a gate is the side area of the metal that reaches it
# over its gate area. A diode_2 lifts the ratio that the technology allows
# from 400 to about 2,780, and each further diode by only about 174. A long
# net to one small gate therefore takes many diodes: on gate-1's global route
# 4,042 of the 6,274 diodes sat on nets with 20 or more, mostly single-sink
# nets of 650 to 1,500 um from an SRAM pin buffer or a placement buffer to a
# capture flop's D pin (gate area 0.159 um2). The signal layers end at met4,
# so the router has no upper layer for a jumper on those runs.
#
# A buffer at the sink puts its own input gate at the end of the long wire:
# buf_8's 0.7425 um2 takes the ratio to a fifth, which one diode or none
# covers, and the buffer's output stub to the old sink is short. Where repair
# left at least antenna_buffer_min_diodes diodes on a net with one sink, the
# diodes are removed and the buffer is inserted; antenna repair then runs
# again for what is left.

proc antenna_buffers {diode_cell buffer_cell min_diodes} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $diode_cell} {
            continue
        }
        set net [[$inst findITerm DIODE] getNet]
        if {$net ne "NULL"} {
            dict lappend diodes [$net getName] $inst
        }
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    set replaced 0
    set removed 0
    dict for {name list} $diodes {
        if {[llength $list] < $min_diodes} {
            continue
        }
        set net [$block findNet $name]
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set sinks {}
        set driven 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driven 1
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {!$driven || [llength $sinks] != 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set sink [lindex $sinks 0]
        if {[[$sink getInst] isDoNotTouch]} {
            continue
        }
        foreach diode $list {
            odb::dbInst_destroy $diode
            incr removed
        }
        set box [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set buffer_name antenna_buffer_$replaced
        set buffer [odb::dbInst_create $block $master $buffer_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set stub [odb::dbNet_create $block ${buffer_name}_net]
        $sink disconnect
        $sink connect $stub
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        incr replaced
    }
    puts "antenna: $replaced nets with $min_diodes or more diodes and one sink take a $buffer_cell at the sink in place of $removed diodes"
    return $replaced
}

# repair_antennas names a new diode ANTENNA_<n> from the first free index on
# and does not check the names after it, so a gap left by the removed diodes
# makes it create a duplicate name in a later stage, and it crashes
# (detailed routing on run route-8, setDiodeLoc on a null instance). The
# remaining diodes are renumbered from 1 in their order.
proc renumber_diodes {} {
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} {
            lappend diodes [list $index $inst]
        }
    }
    set next 1
    foreach diode [lsort -integer -index 0 $diodes] {
        set inst [lindex $diode 1]
        if {[lindex $diode 0] != $next && ![$inst rename ANTENNA_$next]} {
            error "antenna: cannot rename [$inst getName] to ANTENNA_$next"
        }
        incr next
    }
    puts "antenna: [llength $diodes] diodes numbered from 1"
}
