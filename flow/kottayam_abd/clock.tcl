# ==============================================================================
# clock.tcl  kottayam_abd clock routing and estimates
# ==============================================================================

# The trunk from the south pin to the farthest macro clock pin is about
# 3.3 mm long, so clock nets stay on the two thick upper signal layers.
set clock_layers    met3-met4
set clock_rc_layers {met3 met4}
