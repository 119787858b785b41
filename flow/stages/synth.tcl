# ==============================================================================
# synth.tcl  Yosys synthesis to sky130_fd_sc_hd at ss
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set liberty $cell_lib/[dict get $corners $synth_corner]
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

yosys read_liberty -lib $liberty
set channel [open $build/setup/macros.txt]
set installed [split [string trim [read $channel]]]
close $channel
foreach macro $installed {
    yosys read_liberty -lib $build/setup/lib/$macro.lib
}

# The design file names the sources in compile order.
set channel [open $::env(DESIGN_JSON)]
set json [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list]} {
    error "synth: no file list in $::env(DESIGN_JSON)"
}
set sources [regexp -all -inline {[^",\s]+} $file_list]
set includes {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $json -> include_list]} {
    foreach folder [regexp -all -inline {[^",\s]+} $include_list] {
        lappend includes -I $folder
    }
}

yosys read_slang --keep-hierarchy --top $design {*}$includes {*}$sources
yosys hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Lane hierarchy
# ------------------------------------------------------------------------------

foreach pattern $keep_modules {
    yosys select -assert-min 1 $pattern
    yosys setattr -mod -set keep_hierarchy 1 $pattern
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Adders are left to ABC as plain gates with a parallel-prefix carry, because
# the kit's full adder cell takes about 1.2 ns at ss. Booth encoding takes
# about 370 cells off each rotator.
yosys synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
yosys splitnets
yosys rename -wire {t:$_*DFF*}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

yosys dfflibmap -liberty $liberty {*}$dont_use
yosys opt

set constraints $build/synth.abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 5"
close $channel
yosys setundef -zero

# The equalizer's add-compare-select loop, a 28-bit add, compare and select
# in one cycle, misses the period by about 8 ns under the default script,
# which turns its adders back into ripple chains, and the estimator's tap
# scaling by about 2 ns after placement. The delay-oriented script holds
# them near the period for about twice the cells, so only they get it.
yosys abc -D $clock_period_ps -liberty $liberty -constr $constraints {*}$dont_use \
    -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} \
    {*}$delay_modules
set area_selection *
foreach pattern $delay_modules {
    lappend area_selection $pattern %d
}
yosys abc -D $clock_period_ps -liberty $liberty -constr $constraints {*}$dont_use \
    {*}$area_selection
yosys opt_clean -purge

yosys tee -q -o $reports/synth_cells.rpt stat -liberty $liberty

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys opt_clean -purge
yosys hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] \
    -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
yosys insbuf -buf sky130_fd_sc_hd__buf_4 A X
yosys splitnets -ports
yosys opt_clean -purge

yosys tee -q -o $reports/synth_check.rpt check -mapped -assert
yosys tee -q -a $reports/synth_cells.rpt stat -liberty $liberty

foreach macro $withdrawn_macros {
    yosys select -assert-none t:$macro
}

yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
