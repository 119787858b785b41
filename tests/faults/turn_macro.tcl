# ==============================================================================
# turn_macro.tcl  deliberate test bug: one south macro mirrored
# ==============================================================================

# Sample macro 0 stands at the west end of the south row, which must be R0.
# It is mirrored in place, so its read edge faces the core edge.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kottayam_abd"}]
set database $build/6_final.odb
read_db $database

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_sample_buffer\.g_macro\\?\[0\\?\]\.} [$inst getName]]} {
        set origin [$inst getLocation]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation {*}$origin
        $inst setPlacementStatus $status
        puts "fault: [$inst getName] turned to [$inst getOrient]"
        incr turned
    }
}
if {$turned != 1} {
    error "fault: found $turned sample macros with index 0"
}

write_db $database
