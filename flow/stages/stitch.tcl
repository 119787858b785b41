# ==============================================================================
# stitch.tcl  scan chains stitched by location
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/3_1_global.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# The clock pin is traced back through clock gates and buffers to a port.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set cell [$master getName]
        if {[string match *lclkp* $cell]} {
            set input [[$iterm getInst] findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $cell]} {
            set input [[$iterm getInst] findITerm A]
        } else {
            error "stitch: clock net [$net getName] is driven by $cell"
        }
        return [clock_port [$input getNet]]
    }
    error "stitch: clock net [$net getName] has no driver"
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend domains $port [list $x $y $inst]
}
dict for {port flops} $domains {
    puts "stitch: $port clocks [llength $flops] scan flops"
}
foreach port [dict keys $domains] {
    if {$port ni {clk clk_ring}} {
        error "stitch: scan flops on unexpected clock $port"
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A chain runs north up the west half of its stripe and back south down the
# east half, so both ends lie near the scan pins on the south edge. Inside a
# half, flops are taken in bands of about one flop pitch, in serpentine order.
set band_height 25.0

proc serpentine {flops ascending} {
    set bands [dict create]
    foreach flop $flops {
        set band [expr {int([lindex $flop 1] / $::band_height)}]
        dict lappend bands $band $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$ascending} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach band $order {
        set row [lsort -real -index 0 [dict get $bands $band]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set eastward [expr {!$eastward}]
    }
    return $result
}

proc stripe_order {flops} {
    set flops [lsort -real -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lrange $flops 0 [expr {$half - 1}]]
    set east [lrange $flops $half end]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable when the scan output is sampled.
proc safe_end {chain} {
    set last [lindex $chain end 2]
    if {[string match *sync.stage_1* [$last getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

# Seven chains on clk and one on clk_ring
set scan_chains 8
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -real -index 0 [dict get $domains clk]]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $per_chain}]
    set last  [expr {min($first + $per_chain, [llength $core_flops]) - 1}]
    lappend chains [safe_end [stripe_order [lrange $core_flops $first $last]]]
}
lappend chains [safe_end [stripe_order [dict get $domains clk_ring]]]

# ------------------------------------------------------------------------------
# Connection
# ------------------------------------------------------------------------------

proc flop_output {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return [$output getNet]
}

# A net without a load or a port loses its drivers, and so on up their
# inputs. A driver with another output in use stays.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
                return
            }
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

set index 0
foreach chain $chains {
    set input_port  [$block findBTerm "scan_in\[$index\]"]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
        error "stitch: no scan ports for chain $index"
    }

    set previous [$input_port getNet]
    set length 0.0
    set last_xy {}
    foreach flop $chain {
        set inst [lindex $flop 2]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [flop_output $inst]
        if {$last_xy ne ""} {
            set length [expr {$length + abs([lindex $flop 0] - [lindex $last_xy 0]) + abs([lindex $flop 1] - [lindex $last_xy 1])}]
        }
        set last_xy [lrange $flop 0 1]
    }

    # The RTL ties each scan output low. The port moves to the chain's last
    # flop, and the tie logic left without a load is removed.
    set tied [$output_port getNet]
    $output_port disconnect
    $output_port connect $previous
    remove_unloaded $tied

    puts [format "stitch: chain %d  %5d flops  %8.0f um between flops  ends on %s" \
        $index [llength $chain] $length [[lindex $chain end 2] getName]]
    incr index
}

write_db $build/3_2_stitch.odb
