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
