# ==============================================================================
# scan_enable_check.tcl  scan_en settling time at every test enable
# ==============================================================================

# CHECK_DB and CHECK_SPEF default to the final database and its views'
# parasitics. CHECK_SPEF=estimate takes the global route or placement
# estimate in place of extracted parasitics.

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/spares.tcl

proc fail {message} {
    puts "scan_en: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------

# The shift clock of 40 ns is low for 20 ns, so a scan_en edge placed at a
# falling edge of clk must settle at every test enable within that low phase
# for the next rising edge to be taken without stretching the clock. What
# the figure leaves of the 20 ns is the chip's budget for its route to the
# pin and the tester's skew.
set limit [setting SCAN_ENABLE_LIMIT 20.0]
if {![string is double -strict $limit] || $limit <= 0.0} {
    fail "limit $limit is not a positive number of ns"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set corner_libs {
    ss  sky130_fd_sc_hd__ss_100C_1v60
    tt  sky130_fd_sc_hd__tt_025C_1v80
    ff  sky130_fd_sc_hd__ff_n40C_1v95
}
set corner [setting CHECK_CORNER ss]
if {![dict exists $corner_libs $corner]} {
    fail "no corner $corner"
}
set corner_name [string range [dict get $corner_libs $corner] 17 end]

set database [setting CHECK_DB $::env(BUILD_DIR)/6_final.odb]
if {![file exists $database]} {
    fail "no database $database"
}
set spef [setting CHECK_SPEF $::env(BUILD_DIR)/views/$design.$corner.spef]
if {$spef ne "estimate" && ![file exists $spef]} {
    fail "no parasitics $spef"
}

# ------------------------------------------------------------------------------
# Timing with scan_en free
# ------------------------------------------------------------------------------

read_db $database
read_liberty $cell_lib/[dict get $corner_libs $corner].lib
foreach macro [installed_macros] {
    read_liberty $::env(BUILD_DIR)/setup/lib/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/$design.shift.sdc

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_en port in $database"
}

if {$spef eq "estimate"} {
    set_estimate_rc
    if {[llength [[$port getNet] getGuides]] > 0} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global route, not extracted"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement, not extracted"
    }
} else {
    read_spef $spef
    set parasitics "extracted, $spef"
}

# Shift mode holds scan_mode at 1 as in capture. scan_en keeps the SDC's
# port driver and switches at the clk edge with no input delay.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]

# ------------------------------------------------------------------------------
# Test enable pins
# ------------------------------------------------------------------------------

# The source of a net through buffers and inverter pairs, as the name of a
# top-level input port or a reason, with the driver pins on the way.
set sources {}
proc net_source {net} {
    global sources
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return [dict get $sources $name]
    }
    set found {undriven 0 {}}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [list [$bterm getName] 0 [list [$bterm getName]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set driver "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            set found [list "driven by $master $driver" 0 {}]
            break
        }
        set input ""
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                set input $other
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            set found [list "open at $driver" 0 {}]
            break
        }
        lassign [net_source [$input getNet]] origin inversions drivers
        set found [list $origin [expr {$inversions + [$cell is_inverter]}] [concat $drivers [list $driver]]]
    }
    dict set sources $name $found
    return $found
}

set kinds {
    gate  sky130_fd_sc_hd__sdlclkp_*
    flop  sky130_fd_sc_hd__sdf*
}
set plain {
    sky130_fd_sc_hd__df*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_*
}
set pins {}
set spares 0
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $plain {
        if {[string match $pattern $master]} {
            lappend faults "[$inst getName]: $master has no test enable"
        }
    }
    set kind ""
    foreach {name pattern} $kinds {
        if {[string match $pattern $master]} {
            set kind $name
        }
    }
    if {$kind eq ""} {
        continue
    }

    # A spare flop's test enable hangs on its group's tie cell.
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        incr spares
        continue
    }
    set name [$inst getName]/SCE
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} {
        lappend faults "$name: $master has no SCE pin"
        continue
    }
    if {[$iterm getNet] eq "NULL"} {
        lappend faults "$name: open"
        continue
    }
    lassign [net_source [$iterm getNet]] origin inversions
    if {$origin ne "scan_en"} {
        lappend faults "$name: $origin"
        continue
    }
    if {$inversions % 2} {
        lappend faults "$name: scan_en inverted"
        continue
    }
    lappend pins [list $kind $name [$inst getName]]
}

# Every driver on the scan_en tree must carry extracted parasitics, or the
# timer would take its net as a bare pin.
set tree_drivers {}
dict for {net source} $sources {
    if {[lindex $source 0] eq "scan_en"} {
        foreach driver [lindex $source 2] {
            dict set tree_drivers [string map {\\ {}} $driver] 1
        }
    }
}
if {$spef ne "estimate"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    foreach line [lrange [split $unannotated \n] 1 end] {
        set driver [string map {\\ {}} [string trim $line]]
        if {[dict exists $tree_drivers $driver]} {
            lappend faults "$driver: no parasitics in $spef"
        }
    }
}

# ------------------------------------------------------------------------------
# Arrival and setup
# ------------------------------------------------------------------------------

# A pin's figure is its latest arrival plus its setup time to CLK, the time
# from the scan_en change at the port to the next rising edge there. Clock
# insertion delay, which gives each pin more time, is not credited. On the
# other side of the change, the last rising edge must have passed CLK by its
# hold time before the earliest arrival.
set rows {}
set no_setup 0
foreach pin_entry $pins {
    lassign $pin_entry kind name inst_name
    set pin [get_pins -quiet $name]
    set clock_pin [get_pins -quiet $inst_name/CLK]
    if {$pin eq "" || $clock_pin eq ""} {
        lappend faults "$name: not in the timing graph"
        continue
    }

    set setup {rise 0.0 fall 0.0}
    set hold  {rise 0.0 fall 0.0}
    set arcs 0
    foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        if {[$edge role] eq "setup"} {
            set setup [list rise [get_property $edge delay_max_rise] fall [get_property $edge delay_max_fall]]
            incr arcs
        } elseif {[$edge role] eq "hold"} {
            set hold [list rise [get_property $edge delay_min_rise] fall [get_property $edge delay_min_fall]]
        }
    }
    if {$arcs == 0} {
        incr no_setup
    }
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $clock_arrival] || abs($clock_arrival) > 1e6} {
        lappend faults "$inst_name/CLK: no clock"
        continue
    }

    set figures {}
    foreach transition {rise fall} {
        set latest   [get_property $pin arrival_max_$transition]
        set earliest [get_property $pin arrival_min_$transition]
        if {![string is double -strict $latest] || ![string is double -strict $earliest]
            || abs($latest) > 1e6 || abs($earliest) > 1e6} {
            lappend faults "$name: no $transition arrival from scan_en"
            set figures {}
            break
        }
        set need  [expr {$latest + [dict get $setup $transition]}]
        set after [expr {$clock_arrival + [dict get $hold $transition] - $earliest}]
        lappend figures [list $transition $latest $earliest [dict get $setup $transition] $need $after]
    }
    if {[llength $figures] > 0} {
        lappend rows [list $kind $name $figures]
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The extreme of one field over the rows of a kind and a transition, with
# its pin; an empty kind or transition takes every one.
proc extreme {rows kind transition field side} {
    set found {}
    foreach row $rows {
        lassign $row row_kind name figures
        if {$kind ne "" && $row_kind ne $kind} {
            continue
        }
        foreach figure $figures {
            if {$transition ne "" && [lindex $figure 0] ne $transition} {
                continue
            }
            set value [lindex $figure $field]
            if {$found eq "" || ($side eq "max" ? $value > [lindex $found 0] : $value < [lindex $found 0])} {
                set found [list $value $name [lindex $figure 0]]
            }
        }
    }
    return $found
}

puts "database    $database"
puts "parasitics  $parasitics"
puts "corner      $corner_name, shift mode with scan_en free"
puts "spare flops $spares left out"
puts ""
puts "Arrival and held-low times in ns"
puts [format "%-5s %6s %12s %12s %14s %14s %9s  %s" Kind Pins "Latest rise" "Latest fall" "Earliest rise" "Earliest fall" "Held low" "Worst pin"]
set counts {}
foreach {kind pattern} $kinds {
    dict set counts $kind [llength [lsearch -all -index 0 $rows $kind]]
    if {[dict get $counts $kind] == 0} {
        puts [format "%-5s %6d" $kind 0]
        continue
    }
    set values {}
    foreach {field side} {1 max 2 min} {
        foreach transition {rise fall} {
            lappend values [lindex [extreme $rows $kind $transition $field $side] 0]
        }
    }
    lassign [extreme $rows $kind "" 4 max] need need_pin need_transition
    puts [format "%-5s %6d %12.3f %12.3f %14.3f %14.3f %9.3f  %s %s" $kind [dict get $counts $kind] \
              {*}$values $need $need_pin $need_transition]
}

# One line for each pin, at its worse transition
set ranked {}
foreach row $rows {
    lassign $row kind name figures
    set figure [lindex [lsort -real -decreasing -index 4 $figures] 0]
    lassign $figure transition latest earliest setup need
    lappend ranked [list $need $kind $name $transition $latest $setup]
}
puts ""
puts [format "%9s  %-4s  %-4s  %7s  %7s  %s" "Held low" Kind Edge Arrival Setup Pin]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $entry need kind name transition latest setup
    puts [format "%9.3f  %-4s  %-4s  %7.3f  %7.3f  %s" $need $kind $transition $latest $setup $name]
}
if {[llength $rows] > 0} {
    lassign [extreme $rows "" "" 5 max] after after_pin after_transition
    puts ""
    puts [format "scan_en may change %.3f ns after a rising clk edge at the earliest, at %s %s" $after $after_pin $after_transition]
}
if {$no_setup > 0} {
    puts "$no_setup pins have no setup arc to CLK in the Liberty and count their arrival alone"
}

if {[llength $faults] > 0} {
    puts ""
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    if {[llength $faults] > 20} {
        puts "  and [expr {[llength $faults] - 20}] more"
    }
    fail "[llength $faults] faults on the test enables or the scan_en tree"
}
foreach {kind pattern} $kinds {
    if {[dict get $counts $kind] == 0} {
        fail "no $kind with a test enable pin in $database"
    }
}

lassign [extreme $rows "" "" 4 max] need need_pin
lassign [extreme $rows "" "" 2 min] earliest
set summary [format "%d gates, %d flops, clk held low %.3f ns after a change (limit %.1f), earliest arrival %.3f ns, worst %s" \
                 [dict get $counts gate] [dict get $counts flop] $need $limit $earliest $need_pin]
if {$spef eq "estimate"} {
    append summary ", parasitics estimated"
}
if {$need > $limit} {
    fail $summary
}
puts "scan_en: PASS $summary"
