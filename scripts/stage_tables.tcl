# ==============================================================================
# stage_tables.tcl  cell lists and flop clock power for stage_tables.py
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells of a stage database
# ------------------------------------------------------------------------------

# One line for each port and instance, the instance with its master, master
# type, area in um2 and every connected signal pin as direction, pin and net.
# The last line gives the counts, so that a cut-off file is caught.
proc write_stage_cells {database path} {
    read_db $database
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set out [open $path w]
    fconfigure $out -buffersize 1000000
    puts $out "database\t$database"

    set ports 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
        incr ports
    }

    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        set line [list inst [$inst getName] [$master getName] [$master getType] [format %.4f $area]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [expr {[$iterm isOutputSignal] ? "out" : ([$iterm isInputSignal] ? "in" : "inout")}]
            lappend line "$direction:[[$iterm getMTerm] getName]=[$net getName]"
        }
        puts $out [join $line \t]
        incr count
    }
    puts $out "end\t$ports\t$count"
    close $out
}

# ------------------------------------------------------------------------------
# Clock pin power of the registers
# ------------------------------------------------------------------------------

# Sourced at the end of a copy of the sign-off power script, once every
# instance's power is written. Each flop's pins other than its clock pin
# take a toggle density of zero, with their duty kept for the state
# conditions of the Liberty tables, and the flop's internal power is taken
# again. What is left is the energy of its clock pin alone. The clock net's
# switching power stays with the cell that drives it.
proc write_clock_pin_power {path} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }

    # Duties first, since each change of activity makes the next read
    # propagate the activities again.
    set flops {}
    set quiet {}
    foreach inst [all_registers -cells] {
        if {[$inst liberty_cell] eq "NULL" || [get_property $inst is_macro]} {
            continue
        }
        lappend flops $inst
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [dict exists $clock_pins [get_full_name $pin]]} {
                continue
            }
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }
    foreach {pin duty} $quiet {
        sta::set_power_pin_activity $pin 0 $duty
    }

    set out [open $path w]
    puts $out "instance\tcell\tclock_pin_internal_w"
    foreach inst $flops {
        set power [sta::instance_power $inst [sta::cmd_scene]]
        puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $power 0]] \t]
    }
    puts $out "end\t[llength $flops]"
    close $out
    puts "CLOCK PINS [llength $flops] registers, [expr {[llength $quiet] / 2}] pins quiet"
}
