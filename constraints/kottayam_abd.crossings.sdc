# ==============================================================================
# kottayam_abd.crossings.sdc  clock crossings and asynchronous resets
# ==============================================================================

# ------------------------------------------------------------------------------
# clk and clk_ring
# ------------------------------------------------------------------------------

# The ring clock is asynchronous to the core. Its load toggle enters clk
# through abd_sync, and the configuration it qualifies is held stable, so
# only the wire and gate delay is bounded, to one core period.
set_max_delay 12.307 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# Status returns to the ring through a snapshot that changes only after a
# synchronized load toggle. Its delay is bounded to one core period.
set_max_delay 12.307 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through abd_reset_sync, so the
# port carries no input delay. Its path to the synchronizers and, in test
# mode, to every core register is bounded to one core period.
set_max_delay 12.307 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# rst_ring_n asserts asynchronously and is released through abd_reset_sync in
# the ring domain. It is bounded the same way.
set_max_delay 12.307 -ignore_clock_latency -from [get_ports rst_ring_n]
# An asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_ring_n]
