# ==============================================================================
# eco.tcl  kottayam_abd change orders on the routed database
# ==============================================================================

# No functional change order is defined for this block. The routed database
# gets one repair round with these margins, taken on the extraction with
# the kit's rules. On route-3 the round read its nets with the platform's
# rules and estimated its own new nets as wireless, which left 60 pins over
# the 1.5 ns slew limit at ss in the sign-off; the margins stay as they were.
set eco_slew_margin  40
set eco_cap_margin   30
set eco_setup_margin 0.3
set eco_hold_margin  0.03

# Antenna rounds after the reroute. Global-route repair adds no diode to a
# net that has one (GRT-0243), which left two nets over the rule on the
# rebuild of release 1.0, so each gate pin over the rule gets a diode beside
# it and its net is routed again. One diode lifts the limit from 400 to
# 2,774 only, so a longer wire gets as many as its ratio needs with the
# margin. A net that gains diodes is routed again whole and can put another
# of its pins over the rule: with the diodes of 150 nets removed from
# route-5's final layout and those nets routed again, the rounds found 128,
# 14, 1 and 1 pins, the last two on one clock net at 745 and 401. The stage
# fails when a pin is still over the rule after the last round.
set antenna_diode       sky130_fd_sc_hd__diode_2
set antenna_diode_area  0.4347
set eco_antenna_rounds  5
set eco_antenna_margin  30

# ANTENNADIFFSIDEAREARATIO of met1 to met5 in the technology LEF: 400 up to
# 0.0225 um2 of diode area, then 2609 rising to 11600 at 22.5 um2.
set antenna_pwl_base    2609.0
set antenna_pwl_knee    0.0225
set antenna_pwl_slope   [expr {(11600.0 - 2609.0) / (22.5 - 0.0225)}]

# The kit's deck found 25 npc.2 markers on route-3, each at the left edge of
# an and2_0 that abutted a decap_12 or an o21ai_0. Those cells are padded by
# a site on the left and the site gets a one-site filler.
set npc_guarded_cells {sky130_fd_sc_hd__and2_0}
set npc_guard_filler  sky130_fd_sc_hd__fill_1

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
