# ==============================================================================
# setup.tcl  installed macro list and run-time macro views
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/setup
file delete -force $out
file mkdir $out/lef $out/lib

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Installed macros
# ------------------------------------------------------------------------------

set installed {}
foreach lef [lsort [glob $macro_kit/lef/*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn_macros} {
        puts "setup: $name is withdrawn and left out"
        continue
    }
    lappend installed $name
}
write_text $out/macros.txt "[join $installed \n]\n"

# ------------------------------------------------------------------------------
# Run-time LEF
# ------------------------------------------------------------------------------

# The kit's LEF carries no antenna data, so the router would never repair a
# long net into a macro input. Each input pin gets a gate area.
foreach name $installed {
    set text [read_text $macro_kit/lef/$name.lef]
    set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text \
        "\\1\n\\2ANTENNAGATEAREA $macro_antenna_gate_area ;" text]
    write_text $out/lef/$name.lef $text
    puts "setup: $name.lef, $count input pins with an antenna gate area"
}

# ------------------------------------------------------------------------------
# Run-time Liberty
# ------------------------------------------------------------------------------

# Only a typical view exists. Its 40 ps input transition limit on the address
# and mask pins is removed here, because no driver meets it at ss; the SDC
# sets the limit that is held instead.
foreach name $installed {
    set views [glob -nocomplain $macro_kit/lib/${name}_TT_1p8V_25C.lib]
    if {[llength $views] != 1} {
        error "setup: no typical Liberty view for $name"
    }
    set text [read_text [lindex $views 0]]
    set count [regsub -all {\n[ \t]*max_transition[ \t]*:[^;\n]*;} $text "" text]
    write_text $out/lib/$name.lib $text
    puts "setup: $name.lib, $count pin transition limits removed"
}
