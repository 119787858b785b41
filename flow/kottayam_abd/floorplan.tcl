# ==============================================================================
# floorplan.tcl  kottayam_abd outline, macros, pins and power grid
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core is sized from the netlist that enters layout and the spare cells
# that placement adds, standard cells and macros together, as
# initialize_floorplan counts utilization. The spares are not in the netlist
# yet, so the setting is scaled by the share they would add.
source flow/$design/spares.tcl
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [spare_area]
set sizing_utilization [expr {$core_utilization * $netlist_area / ($netlist_area + $spare_area)}]
initialize_floorplan -utilization $sizing_utilization -aspect_ratio $core_aspect \
    -core_space $core_margin -site $site
make_tracks

set core   [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
puts [format "floorplan: core %.2f x %.2f um at %.0f%% with %.0f um2 of spare cells" $core_w $core_h $core_utilization $spare_area]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Sample macros go to the rows in carrier order from the west, four a row,
# and each row ends with one metric macro at its east end.
set row_south {}
set row_north {}
set sample_macros {}
set metric_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_macro} {
        continue
    }
    # Verilog escapes the generate index, so the brackets may carry a backslash.
    set name [$inst getName]
    if {[regexp {^u_sample_buffer\.g_macro\\?\[(\d+)\\?\]\.} $name -> index]} {
        dict set sample_macros $index $inst
    } elseif {[regexp {^u_metric_buffer\.g_macro\\?\[(\d+)\\?\]\.} $name -> index]} {
        dict set metric_macros $index $inst
    } else {
        error "floorplan: $name is a $block_macro outside both buffers"
    }
}
if {[dict size $sample_macros] != 8 || [dict size $metric_macros] != 2} {
    error "floorplan: found [dict size $sample_macros] sample and [dict size $metric_macros] metric macros"
}
foreach index {0 1 2 3} {
    lappend row_south [dict get $sample_macros $index]
    lappend row_north [dict get $sample_macros [expr {$index + 4}]]
}
lappend row_south [dict get $metric_macros 0]
lappend row_north [dict get $metric_macros 1]

set master  [$db findMaster $block_macro]
set macro_w [um [$master getWidth]]
set macro_h [um [$master getHeight]]

# Five macros and four gaps span the row. What is left of the core width is
# shared between the two ends, which carry the side pins of the end macros.
set row_length [expr {5 * $macro_w + 4 * $macro_gap}]
set macro_end  [expr {($core_w - $row_length) / 2.0}]
if {$macro_end < $macro_end_minimum} {
    error [format "floorplan: core width %.1f um leaves %.1f um at the row ends" $core_w $macro_end]
}
puts [format "floorplan: rows of %.1f um, %.1f um gaps, %.1f um at each end" $row_length $macro_gap $macro_end]

# The side pins of the macro are on met3 at a 0.68 um pitch from its origin.
# An origin at 0.15 um above a multiple of the met3 pitch puts them on the
# met3 tracks, in both orientations.
proc track_y {y direction} {
    set pitch 0.68
    set steps [expr {($y - 0.15) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$steps * $pitch + 0.15}]
}

set south_y [track_y [expr {$core_y + $macro_edge_channel}] up]
set north_y [track_y [expr {$core_y + $core_h - $macro_edge_channel - $macro_h}] down]
set site_w  [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Positions are kept on the site grid, rounding the macro pitch up so that no
# gap falls below its width.
set pitch  [expr {ceil(($macro_w + $macro_gap) / $site_w) * $site_w}]
set west_x [expr {$core_x + round(($core_w - 4 * $pitch - $macro_w) / 2.0 / $site_w) * $site_w}]

foreach row [list $row_south $row_north] y [list $south_y $north_y] orient {R0 MX} {
    set position 0
    foreach inst $row {
        set x [expr {$west_x + $position * $pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        incr position
    }
}

# ------------------------------------------------------------------------------
# Rows, taps and endcaps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The gaps between macros carry the side pins and the read address routes to
# the outer channels. Soft blockages keep global placement from filling them,
# and still let repair buffers land there.
foreach row [list $row_south $row_north] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
            [$east_box xMin] [$west_box yMax]]
        $blockage setSoft
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Samples enter at the middle of the west edge, reports and the ring leave at
# the middle of the east edge, both centred on the band between the rows.
set band_low  [expr {$south_y + $macro_h}]
set band_high $north_y
set band_mid  [expr {($band_low + $band_high) / 2.0}]
set side_span [list [expr {$band_mid - 120.0}] [expr {$band_mid + 120.0}]]

set west_pins  [get_ports {sample_*}]
set east_pins  [get_ports {report_* ring_*}]
set south_pins [get_ports {clk rst_n clk_ring rst_ring_n scan_*}]

set_io_pin_constraint -pin_names $west_pins -region left:[join $side_span -]
set_io_pin_constraint -pin_names $east_pins -region right:[join $side_span -]

# Clock, resets and scan enter on the south edge in the gap nearest the
# register centroid, so the clock trunk runs straight up into the band.
set target_x [expr {$core_x + $register_centroid_x * $core_w}]
set best_gap {}
foreach west [lrange $row_south 0 end-1] east [lrange $row_south 1 end] {
    set gap_low  [expr {[um [[$west getBBox] xMax]] + $macro_halo}]
    set gap_high [expr {[um [[$east getBBox] xMin]] - $macro_halo}]
    set distance [expr {abs(($gap_low + $gap_high) / 2.0 - $target_x)}]
    if {$best_gap eq "" || $distance < [lindex $best_gap 0]} {
        set best_gap [list $distance $gap_low $gap_high]
    }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:[lindex $best_gap 1]-[lindex $best_gap 2]
puts [format "floorplan: south pins between %.1f and %.1f um" [lindex $best_gap 1] [lindex $best_gap 2]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# The met5 straps run the full width, over the macros, and end at the west
# and east die edges, where they become the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch \
    -offset [expr {$strap4_pitch / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The macros' supply rings are upright met4 bars, joined to the met5 straps
# that cross them.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $block_macro \
    -orient {R0 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen
