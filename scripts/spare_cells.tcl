# ==============================================================================
# spare_cells.tcl  spare cell groups, their ties and supplies
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/spares.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set tie_master [lindex $tie_cell 0]

set failures 0
proc fail {message} {
    if {[incr ::failures] <= 20} {
        puts "spares: FAIL $message"
    }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set kinds  [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}_(\\d+)_" $name -> group]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict incr kinds [$master getName]
    dict set areas [$master getName] $area
    dict lappend groups $group $inst
}
if {[dict size $groups] == 0} {
    fail "no instance named ${spare_prefix}_*"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# A tie output may reach only spare inputs of its own group. Any other
# output must have no net, or a net with nothing else on it.
dict for {group members} $groups {
    set tie_name ${spare_prefix}_${group}_tie
    foreach inst $members {
        set name [$inst getName]
        set is_tie [expr {[[$inst getMaster] getName] eq $tie_master}]
        foreach iterm [$inst getITerms] {
            set pin $name/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                if {$net eq "NULL"} {
                    fail "$pin has no supply"
                } elseif {[$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                    fail "$pin is on [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                if {[$iterm isInputSignal]} {
                    fail "$pin is open"
                }
                continue
            }
            if {[$iterm isOutputSignal]} {
                set loads [lmap bterm [$net getBTerms] {$bterm getName}]
                foreach other [$net getITerms] {
                    set load [[$other getInst] getName]
                    if {$other ne $iterm && (!$is_tie || ![string match ${spare_prefix}_${group}_* $load] || ![$other isInputSignal])} {
                        lappend loads $load/[[$other getMTerm] getName]
                    }
                }
                if {[llength $loads]} {
                    fail "$pin reaches [llength $loads] other pins on [$net getName], first [lindex $loads 0]"
                }
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                }
            }
            if {$driver ne $tie_name} {
                fail "$pin is on [$net getName], driven by [expr {$driver eq "" ? "nothing" : $driver}], not by $tie_name"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set rule "==========================  =====  ============"
puts "Spare cells by kind."
puts ""
puts $rule
puts [format "%-26s  %5s  %12s" Cell Count "Area (um2)"]
puts $rule
set total_cells 0
set total_area 0.0
foreach master [lsort [dict keys $kinds]] {
    set count [dict get $kinds $master]
    set area [expr {$count * [dict get $areas $master]}]
    puts [format "%-26s  %5d  %12.1f" $master $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts [format "%-26s  %5d  %12.1f" Total $total_cells $total_area]
puts $rule
puts ""

set rule "=====  =====  ==========  =========="
puts "Group centres, from the bounding box of each group's cells."
puts ""
puts $rule
puts [format "%5s  %5s  %10s  %10s" Group Cells "x (um)" "y (um)"]
puts $rule
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set boxes [lmap inst $members {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    puts [format "%5d  %5d  %10.2f  %10.2f" $group [llength $members] \
        [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
}
puts $rule
puts ""

if {$failures} {
    puts "spares: $failures failures"
    exit 1
}
puts [format "spares: %d groups, %d cells, %.1f um2, outputs open and inputs tied" \
    [dict size $groups] $total_cells $total_area]
