# ==============================================================================
# check_port_timing.tcl  timing model ports against flat timing
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(CORNER)
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner_name [dict get $corner_names $corner]
set kinder_limit 0.020

set failures 0
proc result {ok item detail} {
    puts [format "views: %-4s %-3s %-16s %s" [expr {$ok ? "pass" : "FAIL"}] $::corner $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# Arcs by port: {{port type} {related name rise value fall value}}. A delay
# table is read at the SDC's load on every output.
set load_pf 0.025
proc table_value {indices values} {
    set indices [split [string map {" " ""} $indices] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $indices] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$::load_pf <= [lindex $indices [expr {$i + 1}]] || $i == $last - 1} {
            break
        }
    }
    set x1 [lindex $indices $i]
    set x2 [lindex $indices [expr {$i + 1}]]
    set y1 [lindex $values $i]
    set y2 [lindex $values [expr {$i + 1}]]
    return [expr {$y1 + ($y2 - $y1) * ($::load_pf - $x1) / ($x2 - $x1)}]
}

set channel [open $views/$design.$corner.lib]
set lines [split [read $channel] \n]
close $channel

set arcs {}
set port ""
set type ""
set related ""
set edge ""
set indices ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set port [string map {\\ ""} $name]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|\w+_transition)\(\w+\)\s*\{} $line -> table]} {
        set edge [expr {[string match *_transition $table] ? "" : [string match *rise* $table] ? "rise" : "fall"}]
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> indices]} {
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
        if {$edge ne ""} {
            dict set arcs [list $port $type] related $related
            dict set arcs [list $port $type] $edge [table_value $indices $values]
        }
        set indices ""
    }
}

# ------------------------------------------------------------------------------
# Flat timing of the block
# ------------------------------------------------------------------------------

read_db $build/6_final.odb
read_liberty $cell_lib/sky130_fd_sc_hd__$corner_name.lib
foreach macro [installed_macros] {
    read_liberty $build/setup/lib/$macro.lib
}
read_spef $views/$design.$corner.spef

# The functional SDC of the views drives every input from the chip's cells,
# so flat timing is the block's own, as signed off.
set sdc_file $views/$design.func.sdc
read_sdc $sdc_file
sta::find_timing

# Budgets: {port {min|max {direction clock value reference}}}
set channel [open $sdc_file]
set sdc [read $channel]
close $channel
set budgets {}
set uncertainty {}
set derates {}
foreach line [split $sdc \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> direction value clock side reference ports]} {
        foreach name $ports {
            dict set budgets [string map {\\ ""} $name] $side [list $direction $clock $value $reference]
        }
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
        dict set uncertainty $clock $side $value
    } elseif {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$} $line -> side value]} {
        dict set derates $side $value
    }
}

# The chip derates the model's delay arcs by the cell derates of every
# level, which the block's SDC sets globally.
foreach side {early late} {
    if {![dict exists $derates $side]} {
        error "views: no global $side cell derate in $sdc_file"
    }
}

# Cells that a port drives
proc loads {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "views: $port drives no cell"
    }
    return $pins
}

# Flat figures: slacks, the reference registers' clock arrivals, and the
# arrival of each input's edges at the cells that it drives
set flat {}
set references {}
set reached {}
set edges {}
dict for {name sides} $budgets {
    set port [get_ports $name]
    dict set flat $name [list [get_property $port slack_max] [get_property $port slack_min]]
    dict for {side budget} $sides {
        set reference [lindex $budget 3]
        foreach early_late {min max} {
            dict set references $reference $early_late [get_property [get_pins $reference] arrival_${early_late}_rise]
        }
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    dict set edges $name [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    foreach load [loads $name] {
        foreach key {min_rise min_fall max_rise max_fall} {
            dict set reached $name [get_full_name $load] $key [get_property $load arrival_$key]
        }
    }
}

# The model counts from the pins, with the edge that each driving cell gives
# its pin, and it carries the wire from each pin to its first cells. Flat
# timing has no time at a pin, so the pin's arrival is the arrival at those
# cells less the wire delay that the model sees. OpenSTA can't remove a
# driving cell, so that delay is timed after the constraints are cleared and
# read again as the model's.
sta::clear_sta
read_spef $views/$design.$corner.spef
read_sdc $build/timing_model_undriven.sdc
dict for {name slews} $edges {
    lassign $slews rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
}
dict for {name sides} $budgets {
    lassign [dict get $sides max] direction clock
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock $clock [get_ports $name]
    }
}
sta::find_timing

proc pin_arrival {port side edge} {
    set times {}
    foreach load [loads $port] {
        set key ${side}_$edge
        lappend times [expr {[dict get $::reached $port [get_full_name $load] $key] - [get_property $load arrival_$key]}]
    }
    return [tcl::mathfunc::$side {*}$times]
}

proc latency {reference side} {
    return [dict get $::references $reference $side]
}

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# The model's arcs count from its clock pin, which the chip's leaf reaches at
# the clock's pin arrival. An input reaches its pin at the reference
# register's clock arrival, late for setup and early for hold, plus the
# budget and its driver's delay. An output leaves its pin after the model's
# delay, which the chip derates like any cell arc, late for setup and early
# for hold. It must be valid the budget before the reference register's early
# clock arrival in the next cycle, and it must stay until the register's late
# arrival less the hold budget. Each margin is set beside the flat slack of
# the port, and it may exceed it by no more than the limit.
set groups {}
set missing {}
set kindest {"" -1e9}
dict for {name sides} $budgets {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
        lappend missing $name
        continue
    }
    lassign [dict get $sides max] direction clock budget_max reference
    lassign [dict get $sides min] direction clock budget_min reference_min
    set period [get_property [get_clocks $clock] period]
    set setup_uncertainty [dict get $uncertainty $clock setup]
    set hold_uncertainty  [dict get $uncertainty $clock hold]
    lassign [dict get $flat $name] flat_setup flat_hold
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set clock_early [pin_arrival $clock_port min rise]
    set clock_late  [pin_arrival $clock_port max rise]

    set model_setup ""
    set model_hold ""
    set figure ""
    if {$direction eq "input"} {
        if {![dict exists $arcs [list $name setup_rising]] || ![dict exists $arcs [list $name hold_rising]]} {
            lappend missing $name
            continue
        }
        set setup_arc [dict get $arcs [list $name setup_rising]]
        set hold_arc  [dict get $arcs [list $name hold_rising]]
        set related [dict get $setup_arc related]
        foreach edge {rise fall} {
            if {![dict exists $setup_arc $edge] || ![dict exists $hold_arc $edge]} {
                continue
            }
            set setup [dict get $setup_arc $edge]
            set hold  [dict get $hold_arc $edge]
            set margin_setup [expr {$clock_early + $period - $setup_uncertainty - $setup - [pin_arrival $name max $edge]}]
            set margin_hold  [expr {[pin_arrival $name min $edge] - $clock_late - $hold - $hold_uncertainty}]
            set model_setup [expr {$model_setup eq "" ? $margin_setup : min($model_setup, $margin_setup)}]
            set model_hold  [expr {$model_hold eq "" ? $margin_hold : min($model_hold, $margin_hold)}]
            set figure [expr {$figure eq "" ? $setup : max($figure, $setup)}]
        }
    } else {
        if {![dict exists $arcs [list $name rising_edge]]} {
            lappend missing $name
            continue
        }
        set delay_arc [dict get $arcs [list $name rising_edge]]
        set related [dict get $delay_arc related]
        foreach edge {rise fall} {
            if {![dict exists $delay_arc $edge]} {
                continue
            }
            set delay [dict get $delay_arc $edge]
            set margin_setup [expr {[latency $reference min] + $period - $budget_max - $setup_uncertainty
                                    - ($clock_late + [dict get $derates late] * $delay)}]
            set margin_hold  [expr {$clock_early + [dict get $derates early] * $delay
                                    - ([latency $reference_min max] - $budget_min) - $hold_uncertainty}]
            set model_setup [expr {$model_setup eq "" ? $margin_setup : min($model_setup, $margin_setup)}]
            set model_hold  [expr {$model_hold eq "" ? $margin_hold : min($model_hold, $margin_hold)}]
            set figure [expr {$figure eq "" ? $delay : max($figure, $delay)}]
        }
    }
    if {$model_setup eq ""} {
        lappend missing $name
        continue
    }
    if {$related ne $clock} {
        result 0 $name "model arc on $related, budget on $clock"
    }

    set excess -1e9
    foreach side {setup hold} model [list $model_setup $model_hold] flat_margin [list $flat_setup $flat_hold] {
        set kinder [expr {$model - $flat_margin}]
        set excess [expr {max($excess, $kinder)}]
        if {$kinder > [lindex $kindest 1]} {
            set kindest [list "$name $side" $kinder]
        }
        if {$kinder > $kinder_limit} {
            result 0 $name [format "%s margin %.3f of the model is kinder than flat %.3f by %.3f ns" $side $model $flat_margin $kinder]
        }
    }

    # Ports of one bus report as a group, with the worst of its bits.
    set group [regsub {\[\d+\]$} $name {[*]}]
    if {[string match scan_* $name]} {
        set group $name
    }
    set row [list $direction $clock $budget_max $figure $model_setup $flat_setup $model_hold $flat_hold $excess]
    if {[dict exists $groups $group]} {
        set worst [dict get $groups $group]
        foreach index {3 4 5 6 7 8} pick {max min min min min max} {
            lset row $index [expr "${pick}([lindex $row $index], [lindex $worst $index])"]
        }
    }
    dict set groups $group $row
}

# Setup is held at ss, hold at ss and ff. The typical corner is reported
# only.
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] direction clock budget figure model_setup flat_setup model_hold flat_hold excess
    set met 1
    if {$corner eq "ss" && $model_setup < 0} {
        set met 0
    }
    if {$corner in {ss ff} && $model_hold < 0} {
        set met 0
    }
    set label [expr {$direction eq "input" ? "setup" : "delay"}]
    result $met $group [format \
        "%-6s %-8s budget %6.3f  %s %6.3f  setup margin %7.3f (flat %7.3f)  hold margin %7.3f (flat %7.3f)  excess %+.3f" \
        $direction $clock $budget $label $figure $model_setup $flat_setup $model_hold $flat_hold $excess]
}
puts [format "views: note %-3s %-16s the model's margins exceed flat timing by at most %.3f ns (%s), limit %.3f ns" \
    $corner flat [lindex $kindest 1] [lindex $kindest 0] $kinder_limit]
if {[llength $missing]} {
    result 0 arcs "budgets without a model arc: [join [lsort $missing] {, }]"
}

foreach clock {clk clk_ring} {
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {[dict exists $arcs [list $clock $type] rise]} {
            puts [format "views: note %-3s %-16s %s %.3f ns" $corner $clock $type [dict get $arcs [list $clock $type] rise]]
        }
    }
}

if {$failures} {
    puts "views: $failures failures at $corner"
    exit 1
}
puts "views: the $corner model agrees with flat timing and the functional budgets"
