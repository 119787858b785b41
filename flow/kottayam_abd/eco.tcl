# ==============================================================================
# eco.tcl  kottayam_abd engineering change orders
# ==============================================================================

# No change order is defined for this block.
