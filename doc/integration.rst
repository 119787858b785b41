.. ============================================================================
.. integration.rst  notes for chip integration
.. ============================================================================

==============================
Kottayam-ABD integration notes
==============================

1. Block
========

``kottayam_abd`` is a flat hard block on sky130hd with ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. Its ports are listed in
the interface datasheet, section 2. Signals use met1 to met4. The supply
pins VPWR and VGND are the ends of the met5 straps at the west and east
edges, so the chip grid joins the block on met5 from both sides.

2. Clocks and timing
====================

The core clock ``clk`` (81.25 MHz) is shared with the TRX front end and the
channel decoder without resynchronization, so the block's clock insertion
delay must balance with theirs: at most 3.5 ns, with skew within 0.6 ns at
ss. ``clk_ring`` (10 MHz) is asynchronous to ``clk``. The port budgets are
4.9 ns of input delay on the sample port and report_ready, 6.2 ns of output
delay on sample_ready and the report port, and 45 ns on the ring ports, all
counted from the mean clock arrival at the block's registers. In scan shift
every data port has 40% of the 40 ns shift period.

3. Resets and configuration
===========================

Both resets assert asynchronously and release through two-stage
synchronizers in their own domains, so the chip may drive them from any
clock. Their minimum lengths and end edges are in the interface datasheet,
section 6. After power-up the ring holds its defaults, so the block runs
without any ring access.

4. Hand-off views
=================

The hand-off holds the GDS, the final netlist with its SPEF, the LEF
abstract, Liberty timing views for the slow, typical and fast corners and
the SDC of both modes, all built by ``make``. None has been built yet: the
block has been placed but not routed (runs record).
