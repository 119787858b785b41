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

# splitnets adds the bit wires in an order that differs from run to run,
# and every later pass and ABC follow the object order. Sorting by name
# after each pass that adds objects makes the netlist repeat.
yosys sort

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# A bank of eight or more flops under one enable takes a clock gate in
# place of its hold multiplexers. The gate's test enable is tied low here
# and joined to scan_en by flow/stages/gates.tcl once the netlist is flat.
yosys clockgate -pos $bank_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $bank_gate_min_flops
yosys sort

yosys dfflibmap -liberty $liberty {*}$dont_use
yosys opt
yosys sort

yosys setundef -zero

# Every unit is mapped for area against the period, and sizing and
# buffering are left to repair on placed wires. The adders named in
# fast_modules are mapped gate for gate from their structure. ABC's default
# script rebuilds them for area: the 26-bit adder then took 7.25 ns at ss
# alone and put the trellis compare 0.62 ns short after the clock tree,
# against 2.92 ns for the mapped prefix tree.
foreach pattern $fast_modules {
    yosys abc -liberty $liberty {*}$dont_use -script {+strash;map} $pattern
}
set area_selection *
foreach pattern $fast_modules {
    lappend area_selection $pattern %d
}
yosys abc -D $clock_period_ps -liberty $liberty {*}$dont_use {*}$area_selection
yosys opt_clean -purge
yosys sort

yosys tee -q -o $reports/synth_cells.rpt stat -liberty $liberty

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Mapped cells get short public names inside their modules, so that each
# keeps its instance path once the netlist is flat.
yosys rename -enumerate -pattern c% A:keep_hierarchy
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys opt_clean -purge
yosys hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] \
    -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
yosys insbuf -buf sky130_fd_sc_hd__buf_4 A X
yosys opt_clean -purge
yosys sort

yosys tee -q -o $reports/synth_check.rpt check -mapped -assert
yosys tee -q -a $reports/synth_cells.rpt stat -liberty $liberty

foreach macro $withdrawn_macros {
    yosys select -assert-none t:$macro
}

yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_yosys.v
