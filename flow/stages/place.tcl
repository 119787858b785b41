# ==============================================================================
# place.tcl  repair and detailed placement
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build/3_2_stitch.odb
read_kit_liberty
read_mode func

# The test controls stay free in the flow, so that scan_en gets its buffer
# tree and the shift paths get hold repair. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_estimate_rc
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Left to itself, buffer_ports takes a clock delay cell as the smallest buffer.
set port_buffer sky130_fd_sc_hd__buf_4
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ------------------------------------------------------------------------------
# Macro pin buffers
# ------------------------------------------------------------------------------

# Every SRAM signal pin gets a buffer of its own just outside the macro's
# halo. The net into the pin is then a few microns long, which keeps the
# pins' slew and antenna ratio low, and a read output drives only that
# buffer. The short nets are kept from repair, which would otherwise take
# the buffers out again.
set macro_pin_buffer sky130_fd_sc_hd__buf_4

# The point at distance um out from the macro edge nearest the pin
proc pin_outside {macro pin distance} {
    set units [[ord::get_db_block] getDefUnits]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
    set edges [list \
        [list [expr {$x - [$macro xMin] / double($units)}] [expr {[$macro xMin] / double($units) - $distance}] $y] \
        [list [expr {[$macro xMax] / double($units) - $x}] [expr {[$macro xMax] / double($units) + $distance}] $y] \
        [list [expr {$y - [$macro yMin] / double($units)}] $x [expr {[$macro yMin] / double($units) - $distance}]] \
        [list [expr {[$macro yMax] / double($units) - $y}] $x [expr {[$macro yMax] / double($units) + $distance}]]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}
set block [ord::get_db_block]
set pin_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        lassign [pin_outside $box [$iterm getBBox] [expr {$macro_halo + 2.0}]] x y
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            insert_buffer -buffer_cell $macro_pin_buffer -load_pins $pin -location [list $x $y] \
                -buffer_name pin_buffer_$pin_buffers -net_name pin_buffer_${pin_buffers}_in
            set_dont_touch [get_nets -of_objects $pin]
        } else {
            insert_buffer -buffer_cell $macro_pin_buffer -net [get_nets -of_objects $pin] -location [list $x $y] \
                -buffer_name pin_buffer_$pin_buffers -net_name pin_buffer_${pin_buffers}_out
            set_dont_touch [get_nets -of_objects $pin]
        }
        incr pin_buffers
    }
}
puts "place: $pin_buffers macro pin buffers"

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source flow/$::env(DESIGN)/spares.tcl
insert_spares

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair adds cells with no supply connection. Once every cell sits on its
# row, the grid must reach each supply pin.
global_connect
foreach net {VPWR VGND} {
    if {![check_power_grid -net $net]} {
        error "place: the grid leaves $net pins unconnected"
    }
}

write_db $build/3_place.odb
write_verilog $build/3_place.v
write_stage_report place func
