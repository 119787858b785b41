# ==============================================================================
# stage.tcl  run a flow stage when the content of its inputs changed
# ==============================================================================

# tclsh flow/lib/stage.tcl NAME -inputs {FILES} -outputs {FILES} -settings TEXT -- COMMAND ...
# A design file among the inputs brings in the sources that it lists.

set name [lindex $argv 0]
set options [lrange $argv 1 end]
set split [lsearch -exact $options --]
set commands [lrange $options [expr {$split + 1}] end]
set options [lrange $options 0 [expr {$split - 1}]]
set inputs   [dict get $options -inputs]
set outputs  [dict get $options -outputs]
set settings [expr {[dict exists $options -settings] ? [dict get $options -settings] : ""}]

set build  $::env(BUILD_DIR)
set stamp  $build/stamps/$name.sha256
set log    $build/logs/$name.log
file mkdir $build/stamps $build/logs

# ------------------------------------------------------------------------------
# Input hash
# ------------------------------------------------------------------------------

set files {}
foreach input $inputs {
    if {![file exists $input]} {
        puts stderr "$name: input $input is missing"
        exit 1
    }
    lappend files $input
    if {[string match *.json $input]} {
        set channel [open $input]
        set json [read $channel]
        close $channel
        if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> listed]} {
            lappend files {*}[regexp -all -inline {[^",\s]+} $listed]
        }
    }
}
set digest [exec sha256sum {*}$files]
set digest [lindex [exec sha256sum << "$digest\n$settings\n$commands"] 0]

set current 1
foreach output $outputs {
    if {![file exists $output]} {
        set current 0
    }
}
if {$current && [file exists $stamp]} {
    set channel [open $stamp]
    set previous [string trim [read $channel]]
    close $channel
    if {$previous eq $digest} {
        puts "$name: inputs unchanged, kept"
        exit 0
    }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

file delete -force $stamp
set start [clock seconds]
puts "$name: running, log in $log"
set channel [open $log w]
close $channel
foreach command $commands {
    if {[catch {exec sh -c $command >>& $log} message]} {
        puts stderr "$name: failed after [expr {[clock seconds] - $start}] s"
        puts stderr [exec tail -n 25 $log]
        exit 1
    }
}
set channel [open $stamp w]
puts $channel $digest
close $channel
puts "$name: done in [expr {[clock seconds] - $start}] s"
