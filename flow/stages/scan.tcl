# ==============================================================================
# scan.tcl  swap every flip-flop for its scan twin
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD_DIR)

read_kit_lef
read_verilog $build/1_synth.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# A flop and its twin share pin names, so each connection is carried over by
# name. SCD is looped to the flop's own Q until the chains are stitched, which
# leaves no input floating and keeps the flop in its register in shift.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d)$} $name -> kind drive]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$twin eq "NULL"} {
        lappend missing $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }

    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

if {[llength $missing]} {
    error "scan: no scan twin for [lsort -unique $missing]"
}
puts "scan: $swapped flip-flops swapped"

write_verilog $build/1_scan.v
write_db $build/1_scan.odb
