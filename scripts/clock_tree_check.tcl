# ==============================================================================
# clock_tree_check.tcl  core clock insertion delay and skew at ss
# ==============================================================================

# openroad -exit -no_init scripts/clock_tree_check.tcl, with CHECK_DB set and,
# for a routed database, CHECK_SPEF. Exits 1 above either limit. With
# CHECK_CORNER set to tt or ff, the figures of that corner are printed and
# the limits, which hold at ss, are not applied.

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl

set insertion_limit 3.5
set skew_limit      0.6
set clock_name      clk

set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "clock: FAIL no database $database"
    exit 1
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

set corner_libs {
    ss  sky130_fd_sc_hd__ss_100C_1v60
    tt  sky130_fd_sc_hd__tt_025C_1v80
    ff  sky130_fd_sc_hd__ff_n40C_1v95
}
set corner ss
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
    set corner $::env(CHECK_CORNER)
}
if {![dict exists $corner_libs $corner]} {
    puts "clock: FAIL no corner $corner"
    exit 1
}
set corner_name [string range [dict get $corner_libs $corner] 17 end]

read_db $database
read_liberty $cell_lib/[dict get $corner_libs $corner].lib
foreach macro [installed_macros] {
    read_liberty $::env(BUILD_DIR)/setup/lib/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
    set_estimate_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Sinks are the clock pins of every flip-flop and every macro clocked by the
# core clock. Clock gates are part of the tree, not sinks.
set sinks {}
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
        lappend sinks [get_pins "[$inst getName]/$pin"]
    }
}

set count 0
set missing 0
set latest  {}
set earliest {}
set total 0.0
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    # The spare flops have their clock tied, and every other sink has a clock.
    if {$clocks eq ""} {
        if {![string match spare_* [get_full_name $pin]]} {
            incr missing
        }
        continue
    }
    if {[lsearch -exact [get_property $clocks full_name] $clock_name] < 0} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival <= 0.0} {
        incr missing
        continue
    }
    set name [get_full_name $pin]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    set total [expr {$total + $arrival}]
    incr count
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts "clock: database $database"
puts "clock: parasitics $parasitics, corner $corner_name"
puts "clock: $count sinks of $clock_name, $missing without a propagated arrival"
if {$count == 0 || $missing > 0} {
    puts "clock: FAIL sinks without a built tree"
    exit 1
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "clock: insertion delay %.3f ns (limit %.1f) at %s" $insertion $insertion_limit [lindex $latest 1]]
puts [format "clock: earliest sink   %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "clock: mean latency    %.3f ns" [expr {$total / $count}]]
puts [format "clock: skew            %.3f ns (limit %.1f)" $skew $skew_limit]
if {$corner ne "ss"} {
    puts "clock: limits hold at ss only, none applied at $corner_name"
    exit 0
}
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    puts "clock: FAIL"
    exit 1
}
puts "clock: PASS"
