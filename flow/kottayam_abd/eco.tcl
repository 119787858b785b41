# ==============================================================================
# eco.tcl  kottayam_abd change orders on the routed database
# ==============================================================================

# No functional change order is defined for this block. The routed database
# gets one repair round with these margins, taken on extracted parasitics.
# The sign-off's extraction with the kit's rules read the trial layout of
# route-3 0.2 ns slower on its worst path than the platform's rules here,
# and found 85 pins over the 1.5 ns slew limit at ss where these found 3,
# so the margins cover that.
set eco_slew_margin  40
set eco_cap_margin   30
set eco_setup_margin 0.3
set eco_hold_margin  0.03

# Routing can pull some clock leaves earlier than the tree's balance. Those
# more than the target below the latest sink get clkbuf_2 delay buffers
# (about 0.18 ns each at ss), which keeps the skew within its 0.6 ns limit.
set eco_skew_target     0.5
set eco_balance_buffer  sky130_fd_sc_hd__clkbuf_2
set eco_balance_delay   0.18

set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
