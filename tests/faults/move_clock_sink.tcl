# ==============================================================================
# move_clock_sink.tcl  deliberate test bug: a clock sink off its leaf
# ==============================================================================

# The sample_ready flop is taken off its leaf and clocked straight from the
# clk port, so it sees almost no insertion delay and the skew check fails.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kottayam_abd"}]
set database $build/6_final.odb
read_db $database
set block [ord::get_db_block]

set sink ""
foreach inst [$block getInsts] {
    if {[string match {u_sample_in.sample_ready$*} [string map {\\ ""} [$inst getName]]]} {
        set sink [$inst findITerm CLK]
    }
}
if {$sink eq "" || $sink eq "NULL"} {
    error "fault: no clock pin of u_sample_in.sample_ready"
}
set root [[$block findBTerm clk] getNet]
puts "fault: [[$sink getInst] getName]/CLK moved from [[$sink getNet] getName] to [$root getName]"
$sink disconnect
$sink connect $root

write_db $database
