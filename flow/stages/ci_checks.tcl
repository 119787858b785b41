# ==============================================================================
# ci_checks.tcl  constraint, macro and supply checks for CI
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
set mode  $::env(MODE)
set_thread_count $::env(THREADS)

read_db $build/$::env(STAGE_DB)
read_kit_liberty
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "ci: FAIL $message"
    incr ::failures
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenSTA only warns when a query matches nothing, so every warning raised
# while the SDC is read counts as a failure.
utl::redirectStringBegin
read_mode $mode
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
        fail "$mode sdc: $line"
    }
}

set_estimate_rc
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks
set messages [string trim [utl::redirectStringEnd]]

# check_setup lists an endpoint that only an unclocked port reaches as
# unconstrained, although a set_max_delay of the crossings SDC times it in
# the path delay group (the ring reset into its core synchronizer in shift
# mode, where the reset bypasses the ring's synchronizer). Such an endpoint
# passes only if a timed path with a finite slack ends at it; every other
# line fails.
set other {}
set in_list 0
foreach line [split $messages \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        set in_list 1
        continue
    }
    if {$in_list && [regexp {^\s+(\S+)$} $line -> pin_name]} {
        set pin   [get_pins -quiet $pin_name]
        set paths [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
        if {[string is double -strict $slack] && abs($slack) < 1e30} {
            puts [format "ci: note %s, listed as unconstrained by check_setup, is timed with %.3f ns of slack" $pin_name $slack]
        } else {
            lappend other "unconstrained endpoint $pin_name"
        }
        continue
    }
    set in_list 0
    lappend other $line
}
set other [string trim [join $other \n]]
if {$other ne ""} {
    fail "$mode check_setup:\n$other"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is [$inst getOrient], and its met4 pins need R0 or MX"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr open_pins] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "$open_pins supply pins are unconnected in all"
}

# check_power_grid reports every grid shape and macro pin that the grid does
# not reach. Cells are not on their rows before legalization, so it judges
# the grid and the macros alone here.
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
        fail "grid of $net leaves shapes or pins unconnected"
    }
}

if {$failures} {
    puts "ci: $mode, $failures failures"
    exit 1
}
puts "ci: $mode, constraints, macros and supplies pass"
