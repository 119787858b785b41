# ==============================================================================
# kit.tcl  kit views, corners and parasitic estimates
# ==============================================================================

proc installed_macros {} {
    set channel [open $::env(BUILD_DIR)/setup/macros.txt]
    set names [split [string trim [read $channel]]]
    close $channel
    return $names
}

proc read_kit_lef {} {
    global tech_lef cell_lef
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro [installed_macros] {
        read_lef $::env(BUILD_DIR)/setup/lef/$macro.lef
    }
}

proc read_kit_liberty {} {
    global corners cell_lib
    set views $::env(BUILD_DIR)/setup
    define_corners {*}[dict keys $corners]
    dict for {corner file} $corners {
        read_liberty -corner $corner $cell_lib/$file
        foreach macro [installed_macros] {
            read_liberty -corner $corner $views/lib/$macro.lib
        }
    }
}

proc read_mode {mode} {
    global design
    read_sdc constraints/$design.$mode.sdc
}

# Shift mode times each scan input against the register nearest the mean
# clock arrival with every clock gate open, and functional mode against the
# one nearest the mean with the gates following their enables, so the two
# references differ. The flow repairs hold in functional mode only, and
# route-8 missed shift hold at ff by 0.011 ns on three paths from one scan
# input. The stages that repair hold take the scan inputs' hold budget
# this much earlier than the specification's, with the same reference, so
# that their repair covers the shift reference too. Sign-off reads only the
# specification's constraints.
proc scan_input_hold_budget {} {
    global scan_input_hold_ports scan_input_hold_margin
    dict for {clock ports} $scan_input_hold_ports {
        set_input_delay {*}[at_mean_arrival $clock] -min \
            [expr {-$scan_input_hold_margin}] [get_ports $ports]
    }
}

# Layer values come from the platform's correlation. Long nets of a block
# with macros run above met1, so the estimate averages the block's own layers.
proc set_estimate_rc {} {
    global platform signal_rc_layers clock_rc_layers
    source $platform/setRC.tcl
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
}

proc set_dont_use_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Parasitics of a routed database at one corner, with the kit's rules for
# that corner. One corner is extracted in a session.
proc extract_corner {corner spef} {
    global extraction_dir extraction_rules cut_resistance
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $extraction_dir/[dict get $extraction_rules $corner]
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        error "extract: nothing was extracted at $corner"
    }

    # The header's date is cleared, so that one layout gives one file.
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*DATE .*$} $text {*DATE ""} text]} {
        error "extract: $spef has no date line"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
}

# A routed stage's extracted parasitics for every loaded corner. Repair
# estimates the nets that it makes or changes, so the placement estimate is
# set first and the extraction then replaces it on every routed net.
# Without an estimate, repair takes new nets as having no wire at all: on
# route-3 it drove 830 um nets with clkbuf_1 buffers.
proc read_stage_spef {root} {
    global corners
    set_estimate_rc
    estimate_parasitics -placement
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $::env(BUILD_DIR)/eco/$root.$corner.spef
    }
}
