# ==============================================================================
# gates.tcl  flat clock gates with scan test enable
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD_DIR)

read_kit_lef
read_verilog $build/1_yosys.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "gates: no scan_en net"
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *lclkp* [[$inst getMaster] getName]]} {
            lappend gates [list [$inst getName] $inst]
        }
    }
    return [lmap gate [lsort -index 0 $gates] {lindex $gate 1}]
}

# ------------------------------------------------------------------------------
# Ring banks
# ------------------------------------------------------------------------------

# The ring's tree builder takes a clock gate as a sink and builds nothing
# behind it, so on run route-8 each clk_ring bank gate drove its flops
# directly (up to 670 fF). The ring runs at 10 MHz and its banks save little
# clock power, so their flops go back on clk_ring with a hold multiplexer
# each, as before the gates.
set ring_net [$block findNet $ring_clock]
set mux_master [$db findMaster $ring_hold_mux]
set ring_gates 0
set ring_flops 0
foreach gate [clock_gates] {
    if {[[$gate findITerm CLK] getNet] ne $ring_net} {
        continue
    }
    set enable [[$gate findITerm GATE] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set flop [$iterm getInst]
        set data [$flop findITerm D]
        set output [$flop findITerm Q]
        if {$data eq "NULL" || $output eq "NULL"} {
            error "gates: [$flop getName] behind [$gate getName] has no D or Q"
        }
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$flop getName]_q]
        }
        set name [$flop getName]_hold
        set mux [odb::dbInst_create $block $mux_master $name]
        set held [odb::dbNet_create $block ${name}_net]
        [$mux findITerm A0] connect [$output getNet]
        [$mux findITerm A1] connect [$data getNet]
        [$mux findITerm S] connect $enable
        [$mux findITerm X] connect $held
        $data disconnect
        $data connect $held
        $iterm disconnect
        $iterm connect $ring_net
        incr ring_flops
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
    incr ring_gates
}
puts "gates: $ring_gates clk_ring gates taken out, $ring_flops flops back on hold multiplexers"

# ------------------------------------------------------------------------------
# Test enables
# ------------------------------------------------------------------------------

set joined 0
foreach gate [clock_gates] {
    set test [$gate findITerm SCE]
    if {[$test getNet] ne $scan_enable} {
        $test disconnect
        $test connect $scan_enable
        incr joined
    }
}

# ------------------------------------------------------------------------------
# One gate level
# ------------------------------------------------------------------------------

# A bank inside a gated unit gets its gate behind the unit's own gate. The
# clock tree puts every gate at a leaf, so such a gate moves onto the unit
# gate's clock and takes the AND of both enables. Both latches hold their
# enable while the clock is high, and scan_en opens both, so the gated
# clock is the same.
set and_master [$db findMaster $bank_gate_and]
set merged 0
foreach gate [clock_gates] {
    set clock_net [[$gate findITerm CLK] getNet]
    set outer {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
            set outer [$iterm getInst]
        }
    }
    if {$outer eq ""} {
        continue
    }
    set name [$gate getName]_enable
    set enable [odb::dbNet_create $block ${name}_net]
    set and [odb::dbInst_create $block $and_master $name]
    [$and findITerm A] connect [[$outer findITerm GATE] getNet]
    [$and findITerm B] connect [[$gate findITerm GATE] getNet]
    [$and findITerm X] connect $enable
    [$gate findITerm GATE] disconnect
    [$gate findITerm GATE] connect $enable
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$outer findITerm CLK] getNet]
    incr merged
}

# Every gate must now hang on a free clock.
foreach gate [clock_gates] {
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
            error "gates: [$gate getName] is still clocked by [[$iterm getInst] getName]"
        }
    }
}

# A unit gate whose every sink moved is taken out.
set removed 0
foreach gate [clock_gates] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] == 1} {
        odb::dbInst_destroy $gate
        if {$gated ne "NULL"} {
            odb::dbNet_destroy $gated
        }
        incr removed
    }
}

puts "gates: [llength [clock_gates]] clock gates, $joined test enables joined to scan_en, $merged moved behind an enable AND, $removed left without sinks and removed"

write_verilog $build/1_synth.v
