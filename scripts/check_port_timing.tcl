# ==============================================================================
# check_port_timing.tcl  timing model ports against the functional budgets
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(CORNER)
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner_name [dict get $corner_names $corner]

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

# Arcs by port: {{port type} {related value}}, the worse of rise and fall.
# A table is read at the SDC's load on every output.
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
set table ""
set indices ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set port [string map {\\ ""} $name]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> indices]} {
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
        set value [table_value $indices $values]
        set indices ""
        # Registers take the rising clock edge, so only the rising tree
        # paths are kept.
        if {[string match *_clock_tree_path $type] && $table ne "cell_rise"} {
            continue
        }
        set key [list $port $type]
        if {[dict exists $arcs $key]} {
            set value [expr {max($value, [lindex [dict get $arcs $key] 1])}]
        }
        dict set arcs $key [list $related $value]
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

# The model was written without driving cells on the clock ports, and flat
# timing is taken the same way, so that both count the same clock latency.
read_sdc $build/timing_model.sdc

# Budgets: {port {min|max {clock value reference}}}
set channel [open $build/timing_model.sdc]
set sdc [read $channel]
close $channel
set budgets {}
set uncertainty {}
foreach line [split $sdc \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> direction value clock side reference ports]} {
        foreach name $ports {
            dict set budgets [string map {\\ ""} $name] $side [list $direction $clock $value $reference]
        }
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
        dict set uncertainty $clock $side $value
    }
}

# The reference register's early and late clock arrival
proc latency {reference side} {
    return [get_property [get_pins $reference] arrival_${side}_rise]
}

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# Times count from the clock edge at the block's clock port. An input may
# arrive until the period less uncertainty and the model's setup time, and
# must stay until its hold time and the hold uncertainty. An output leaves
# after the model's clock to output delay and must be valid the output budget
# before the next edge at the reference register. Each margin is set beside
# the flat slack of the port.
set groups {}
set missing {}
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
    set port [get_ports $name]
    set flat_setup [get_property $port slack_max]
    set flat_hold  [get_property $port slack_min]

    if {$direction eq "input"} {
        if {![dict exists $arcs [list $name setup_rising]] || ![dict exists $arcs [list $name hold_rising]]} {
            lappend missing $name
            continue
        }
        lassign [dict get $arcs [list $name setup_rising]] related setup
        lassign [dict get $arcs [list $name hold_rising]] related hold
        set model_setup [expr {$period - $setup_uncertainty - $setup - ([latency $reference max] + $budget_max)}]
        set model_hold  [expr {[latency $reference_min min] + $budget_min - $hold - $hold_uncertainty}]
        set figure $setup
    } else {
        if {![dict exists $arcs [list $name rising_edge]]} {
            lappend missing $name
            continue
        }
        lassign [dict get $arcs [list $name rising_edge]] related delay
        set model_setup [expr {$period + [latency $reference min] - $budget_max - $setup_uncertainty - $delay}]
        set model_hold  [expr {$delay - ([latency $reference_min max] - $budget_min) - $hold_uncertainty}]
        set figure $delay
    }
    if {$related ne $clock} {
        result 0 $name "model arc on $related, budget on $clock"
    }

    # Ports of one bus report as a group, with the worst of its bits.
    set group [regsub {\[\d+\]$} $name {[*]}]
    if {[string match scan_* $name]} {
        set group $name
    }
    set row [list $direction $clock $budget_max $figure $model_setup $flat_setup $model_hold $flat_hold]
    if {[dict exists $groups $group]} {
        set worst [dict get $groups $group]
        foreach index {3 4 5 6 7} pick {max min min min min} {
            lset row $index [expr "${pick}([lindex $row $index], [lindex $worst $index])"]
        }
    }
    dict set groups $group $row
}

# Setup is held at ss, hold at ss and ff. The typical corner is reported
# only.
set kindest {0.0 {}}
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] direction clock budget figure model_setup flat_setup model_hold flat_hold
    foreach side {setup hold} model [list $model_setup $model_hold] flat [list $flat_setup $flat_hold] {
        if {$model - $flat > [lindex $kindest 0]} {
            set kindest [list [expr {$model - $flat}] "$group $side"]
        }
    }
    set met 1
    if {$corner eq "ss" && $model_setup < 0} {
        set met 0
    }
    if {$corner in {ss ff} && $model_hold < 0} {
        set met 0
    }
    set label [expr {$direction eq "input" ? "setup" : "delay"}]
    result $met $group [format \
        "%-6s %-8s budget %6.3f  %s %6.3f  setup margin %7.3f (flat %7.3f)  hold margin %7.3f (flat %7.3f)" \
        $direction $clock $budget $label $figure $model_setup $flat_setup $model_hold $flat_hold]
}
puts [format "views: note %-3s %-16s the model is kinder than flat timing by up to %.3f ns (%s)" \
    $corner flat [lindex $kindest 0] [lindex $kindest 1]]
if {[llength $missing]} {
    result 0 arcs "budgets without a model arc: [join [lsort $missing] {, }]"
}

foreach clock {clk clk_ring} {
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {[dict exists $arcs [list $clock $type]]} {
            puts [format "views: note %-3s %-16s %s %.3f ns" $corner $clock $type [lindex [dict get $arcs [list $clock $type]] 1]]
        }
    }
}

if {$failures} {
    puts "views: $failures failures at $corner"
    exit 1
}
puts "views: the $corner model agrees with the functional budgets"
