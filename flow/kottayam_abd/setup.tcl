# ==============================================================================
# setup.tcl  kottayam_abd block settings by flow stage
# ==============================================================================

set design      kottayam_abd
set platform    $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set tech_lef    $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef    $platform/lef/sky130_fd_sc_hd_merged.lef
set corners {
    ss  sky130_fd_sc_hd__ss_100C_1v60.lib
    ff  sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set synth_corner ss

# Routed databases are extracted with the kit's OpenRCX rules, one process
# corner to a file, and with the kit's cut resistances, which the
# platform's technology LEF leaves out. These are the rules and values that
# the sign-off's parasitics use; the platform's own rules read the route-3
# layout 0.1 ns faster on its worst path, and its clock insertion 0.12 ns
# earlier.
set extraction_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules {
    ss  rules.openrcx.sky130A.max.calibre
    tt  rules.openrcx.sky130A.nom.calibre
    ff  rules.openrcx.sky130A.min.calibre
}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# The 512x32 shape is withdrawn from the memory release.
set withdrawn_macros {sky130_sram_2kbyte_1rw1r_32x512_8}
set block_macro      sky130_sram_1kbyte_1rw1r_32x256_8
set macro_antenna_gate_area 0.06

# Global route puts a buffer with a larger input gate at the sink of a net
# with one sink that took this many diodes or more (flow/kottayam_abd/antenna.tcl).
set antenna_buffer_cell        sky130_fd_sc_hd__buf_8
set antenna_buffer_min_diodes  10

set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set clock_period_ps 12307

# Units are mapped as their own modules, so that every lane keeps its own
# copy of the broadcast sample register, and so that every cell's name
# starts with its unit's instance, which placement reads.
set keep_modules  {
    abd_hypothesis* abd_equalizer* abd_channel_est* abd_prefix_adder*
    abd_sample_in* abd_sample_buffer* abd_search_ctrl* abd_metric_buffer*
    abd_peak_picker* abd_report* abd_ring*
}
set fast_modules  {abd_prefix_adder*}

set bank_gate_cell       sky130_fd_sc_hd__sdlclkp_1
set bank_gate_min_flops  8
set bank_gate_and        sky130_fd_sc_hd__and2_1
set ring_clock           clk_ring
set ring_hold_mux       sky130_fd_sc_hd__mux2_1

set tie_cell    {sky130_fd_sc_hd__conb_1 HI LO}

# Hold repair takes the scan inputs this much earlier than the
# specification's budget (flow/lib/kit.tcl, scan_input_hold_budget).
set scan_input_hold_ports {
    clk      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    clk_ring {scan_in[7]}
}
set scan_input_hold_margin 0.15

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization 46
set core_aspect      [expr {2.0 / 3.0}]
set core_margin      10.0
set site             unithd

set macro_gap          60.0
set macro_edge_channel 50.0
set macro_halo         10.0
set macro_end_minimum  20.0

# Clock, reset and scan pins go to the south gap nearest the register
# centroid, taken from the last placement as a fraction of the core width.
set register_centroid_x 0.60

set pin_layer_horizontal met3
set pin_layer_vertical   met2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width        0.48
set strap4_width      1.6
set strap4_pitch      54.4
set strap5_width      3.2
set strap5_pitch      54.4

set tap_cell          sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_cell       sky130_fd_sc_hd__decap_3
set tap_distance      14

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers     met1-met4
set signal_rc_layers  {met2 met3}

# The trunk from the south pin to the farthest macro clock pin is about
# 3.3 mm long, so clock nets stay on the two thick upper signal layers.
set clock_layers      met3-met4
set clock_rc_layers   {met3 met4}
set place_density     0.35

# Global placement starts each unit in its part of the band, as fractions
# of the core width, along the data flow: samples enter at the west edge,
# the lanes work between the sample macros, and metric, estimation,
# equalization and report sit by the metric macros and the east pins.
set unit_seeds {
    u_sample_in      0.00 0.15
    u_sample_buffer  0.15 0.70
    u_search_ctrl    0.30 0.60
    g_lane           0.15 0.70
    u_metric_buffer  0.75 1.00
    u_peak_picker    0.75 0.95
    u_channel_est    0.60 0.85
    u_equalizer      0.65 1.00
    u_report         0.85 1.00
    u_ring           0.85 1.00
}
set setup_margin      0.0
