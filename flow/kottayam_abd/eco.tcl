# ==============================================================================
# eco.tcl  kottayam_abd change orders on the routed database
# ==============================================================================

# No functional change order is defined for this block. The routed database
# gets one repair round with these margins, taken on extracted parasitics.
set eco_slew_margin  10
set eco_cap_margin   10
set eco_setup_margin 0.02
set eco_hold_margin  0.03

set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
