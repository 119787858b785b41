# ==============================================================================
# sram_budgets.tcl  SRAM port timing budgets at ss
# ==============================================================================

# openroad -exit -no_init scripts/sram_budgets.tcl, with CHECK_DB set and,
# for a routed database, CHECK_SPEF at ss. CHECK_MODE names the SDC, func
# by default. Exits 1 when a port group has no constrained path or no
# budget left.

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl

set macro_count 10
set corner_lib  sky130_fd_sc_hd__ss_100C_1v60

set mode func
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
    set mode $::env(CHECK_MODE)
}

set database ""
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {$database eq "" || ![file exists $database]} {
    puts "sram: FAIL no database $database"
    exit 1
}
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}
if {$spef ne "" && ![file exists $spef]} {
    puts "sram: FAIL no parasitics $spef"
    exit 1
}

# ------------------------------------------------------------------------------
# Timing at ss
# ------------------------------------------------------------------------------

read_db $database
read_liberty $cell_lib/$corner_lib.lib
foreach macro [installed_macros] {
    read_liberty $::env(BUILD_DIR)/setup/lib/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    set_estimate_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# Each output group names the clock pin that launches it.
set groups {
    dout0  clk0
    dout1  clk1
    addr0  {}
    addr1  {}
    din0   {}
    csb0   {}
    csb1   {}
    web0   {}
    wmask0 {}
}

proc group_pins {inst group} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        set name [get_property $pin lib_pin_name]
        if {$name eq $group || [string match "$group\\\[*" $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

# OpenROAD's netlist writer gives an unconnected output a net of its own
# (_NC<n>), which counts as open when nothing else is on it.
proc pin_state {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return open
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
        return open
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return tied
    }
    return active
}

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

# An output's budget is its clock-to-dout delay plus its worst slack, the
# delay at which its tightest read capture has none left. An input's budget
# is the setup time plus its worst slack. Open outputs and tied inputs
# carry no path.
set instances {}
foreach inst [get_cells -hierarchical -filter "ref_name == $block_macro"] {
    dict set instances [get_full_name $inst] $inst
}
set macros [lsort -dictionary [dict keys $instances]]
set failures 0
set rows {}
set dout_ratio  {}
set dout_in_use {}
set setup_in_use {}

foreach name $macros {
    set inst [dict get $instances $name]
    foreach {group clock} $groups {
        set pins [group_pins $inst $group]
        set active {}
        set states {}
        foreach pin $pins {
            set state [pin_state $pin]
            dict incr states $state
            if {$state eq "active"} {
                lappend active $pin
            }
        }

        if {[llength $pins] == 0} {
            lappend rows [list $name $group 0 "" "" "" "FAIL no pins"]
            incr failures
            continue
        }
        if {[llength $active] == 0} {
            set state [lindex [dict keys $states] 0]
            if {[dict size $states] == 1 && ($clock ne "" ? $state eq "open" : $state eq "tied")} {
                lappend rows [list $name $group [llength $pins] "" "" "" $state]
            } else {
                lappend rows [list $name $group [llength $pins] "" "" "" "FAIL [join [dict keys $states] ,]"]
                incr failures
            }
            continue
        }

        set budget  ""
        set slack   ""
        set in_use  ""
        set missing 0
        if {$clock ne ""} {
            set clock_pin [group_pins $inst $clock]
            set launch [get_property $clock_pin arrival_max_fall]
            foreach pin $active {
                foreach edge {rise fall} {
                    set pin_slack [get_property $pin slack_max_$edge]
                    if {$pin_slack eq "INF"} {
                        incr missing
                        continue
                    }
                    set delay [expr {[get_property $pin arrival_max_$edge] - $launch}]
                    foreach arc [get_timing_edges -from $clock_pin -to $pin] {
                        lappend dout_ratio [expr {$delay / [get_property $arc delay_max_$edge]}]
                    }
                    lappend dout_in_use $delay
                    if {$in_use eq "" || $delay > $in_use} {
                        set in_use $delay
                    }
                    if {$slack eq "" || $pin_slack < $slack} {
                        set slack $pin_slack
                    }
                    set pin_budget [expr {$delay + $pin_slack}]
                    if {$budget eq "" || $pin_budget < $budget} {
                        set budget $pin_budget
                    }
                }
            }
        } else {
            set ends [find_timing_paths -to $active -path_delay max \
                          -group_path_count [expr {4 * [llength $active]}] -endpoint_path_count 2]
            set reached {}
            foreach end $ends {
                dict set reached [get_full_name [get_property $end endpoint]] 1
                set setup [sta::time_sta_ui [$end margin]]
                set end_slack [get_property $end slack]
                lappend setup_in_use $setup
                if {$in_use eq "" || $setup > $in_use} {
                    set in_use $setup
                }
                if {$slack eq "" || $end_slack < $slack} {
                    set slack $end_slack
                }
                set end_budget [expr {$setup + $end_slack}]
                if {$budget eq "" || $end_budget < $budget} {
                    set budget $end_budget
                }
            }
            set missing [expr {[llength $active] - [dict size $reached]}]
        }

        if {$missing > 0 || $budget eq ""} {
            lappend rows [list $name $group [llength $pins] "" "" "" "FAIL unconstrained"]
            incr failures
        } elseif {$budget < 0.0} {
            lappend rows [list $name $group [llength $pins] $in_use $slack $budget "FAIL negative"]
            incr failures
        } else {
            lappend rows [list $name $group [llength $pins] $in_use $slack $budget pass]
        }
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

proc number {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}

puts "sram: database $database"
puts "sram: parasitics $parasitics, corner [string range $corner_lib 17 end], mode $mode"
puts "sram: [llength $macros] macros of $block_macro"
if {[llength $dout_in_use] > 0} {
    puts [format "sram: clock to dout     %.3f to %.3f ns in use, %.2f to %.2f times the view" \
              [tcl::mathfunc::min {*}$dout_in_use] [tcl::mathfunc::max {*}$dout_in_use] \
              [tcl::mathfunc::min {*}$dout_ratio] [tcl::mathfunc::max {*}$dout_ratio]]
}
if {[llength $setup_in_use] > 0} {
    puts [format "sram: input setup time  %.3f to %.3f ns in use" \
              [tcl::mathfunc::min {*}$setup_in_use] [tcl::mathfunc::max {*}$setup_in_use]]
}
puts [format "sram: %-44s %-7s %5s %9s %9s %9s  %s" Macro Group Pins "In use" Slack Budget Result]
foreach row $rows {
    lassign $row name group count in_use slack budget result
    puts [format "sram: %-44s %-7s %5d %9s %9s %9s  %s" \
              $name $group $count [number $in_use] [number $slack] [number $budget] $result]
}

if {[llength $macros] != $macro_count} {
    puts "sram: FAIL [llength $macros] macros, $macro_count expected"
    exit 1
}
if {$failures > 0} {
    puts "sram: FAIL $failures port groups"
    exit 1
}
puts "sram: PASS"
