.. ============================================================================
.. gate-trials.rst  clock gate trials gate-1 and gate-2
.. ============================================================================

====================================
Gate-1 and gate-2: clock gate trials
====================================

1. Cause
========

Route-6's measurements (route-6-tables.rst in this folder) put the
area and power of release 1.0.1 in three places. From the scan netlist to
the final layout 109,933 um2 of cells is added, of which the clock tree
takes 39,285 um2, the buffers kept by timing-driven global placement
25,479 um2 and the antenna diodes 18,360 um2. Synthesis mapped every
register enable to a hold multiplexer, and 4,274 flops sit in enable
groups of eight or more. Of the 61.6 mW of power outside the 120 mW taken
for the SRAMs, 31.26 mW is the SRAM views' own clock-pin energy, charged on
every edge although the ports are selected in at most 2% of the cycles,
18.47 mW is the clock tree and 9.24 mW the flop clock pins.

2. Changes tried
================

Both trials ran from synthesis to global route at eight threads (gate-1 at
six), from the working tree of main, and neither was routed.

* gate-1: register banks of eight or more flops under one enable are
  clocked through an sdlclkp gate from synthesis, the 48 bank gates inside
  gated units move onto the free clock behind an AND of both enables, and
  every test enable is on scan_en (commit 77ea50f). Outline from the
  release 1.0.1 rule.
* gate-2: gate-1, plus a clock gate on each SRAM port with the port select
  as enable (05fb37c), 56 spare-cell groups and the outline sized with them
  (ccefd4e), and repair_design with a 500 um wire limit in placement, to
  put repeaters where the long nets took the diodes.

Synthesis of gate-1 gave 45,190 cells and 439,000 um2 (route-6: 50,915 and
479,245 um2), with 99 clock gates over 8,339 of the 9,071 flops. Sign-off
size, structure, crossings, equiv, rtl and gatesim (24 of 24) passed on
gate-1's clock tree database, and the sign-off bench passed 16 of 16 runs
on gate-2's RTL.

3. Results
==========

Table 3.1 compares the stage reports. Area is the standard-cell area
without taps, decaps and fill, and includes the antenna diodes.

.. table:: Table 3.1 Stage reports

   ============ ============ ======== =========== ========= ==========
   Run          Stage        Cells    Area (um2)  WNS (ns)  Hold (ns)
   ============ ============ ======== =========== ========= ==========
   route-6      placed       56,333   579,593     -0.135    0.165
   route-6      clock tree   58,391   621,352     0.043     0.053
   route-6      global route 65,429   639,010     -0.049    0.036
   route-6      final        65,951   646,053     0.227     0.042
   gate-1       placed       50,393   535,851     -0.080    0.099
   gate-1       clock tree   53,331   593,741     0.028     0.053
   gate-1       global route 59,611   609,540     -0.076    0.055
   gate-2       placed       51,820   556,410     -0.103    0.090
   gate-2       clock tree   54,664   613,423     0.056     0.050
   gate-2       global route 56,945   619,215     -0.016    0.050
   ============ ============ ======== =========== ========= ==========

The bank gates take 4.6% off the area at global route, and far less than
the 40,000 um2 that synthesis saved, because the tree's gate clones grow
from 1,184 to 1,885. The flops of one enable are spread among the other
flops of their unit, so a clone drives 4.4 flops on average, and the 80 um span of a clone cluster, not its
8 sinks, sets the count. Clone slew at tt is 0.125 ns at worst on gate-2's
tree estimate against the 0.15 ns limit, which leaves no room to widen the
span. Table 3.2 gives the tree and the diodes.

.. table:: Table 3.2 Clock tree and antenna repair

   ============================ ============ ============ ============
   Quantity                     route-6      gate-1       gate-2
   ============================ ============ ============ ============
   gate clones                  1,184        1,885        1,912
   leaves, clones included      1,536        2,092        2,084
   latest leaf mean, ns         3.327        3.531        3.513
   global route diodes          7,036        6,274        2,276
   buf_16 at global route       180          166          396
   ============================ ============ ============ ============

The wire limit of gate-2 cut global route's diodes from 6,274 to 2,276,
but repair added 1,080 buffers in 814 nets, many of them buf_16, and
placement came out 20,559 um2 larger than gate-1's. Net of the spares
(4,134 um2) and the 20 SRAM gate clones, it cost about 5,000 um2 at global
route, so the limit was taken out again. On gate-1 the nets over 500 um
held 4,735 of the diodes, up to 55 on one capture flop's D pin behind an
SRAM pin buffer.

The placement of gate-2 by unit (scripts/unit_map.py on its placed
database) is gate-2_place.png in this folder.

.. image:: gate-2_place.png

A third trial, global placement that keeps none of its repair buffers, was
started and stopped before its placement ended, so it gave no figure.

4. Open
=======

* The combination now on main (gate-1, SRAM port gates with a trailing
  edge after each access, which adds 20 flops, spares, no wire limit) has
  not been run. By the figures above its area at global route
  is about 614,000 um2, and with route-6's 7,043 um2 from global route to
  final about 621,000 um2, against the release 1.1 target of 581,445 um2.
  The area target is not met by these changes.
* Power was not measured on a gated layout. The SRAM port gates remove the
  SRAM views' clock energy in the cycles without access, about 30 mW of
  route-6's 31.26 mW by the selects' duty in its workload. That figure is
  arithmetic on route-6's activity, not a sign-off power run.
* Insertion delay, skew, clock slew, hold, electrical rules and antenna
  were not measured on an extracted gated layout. The latest leaf mean at
  the tree stage rose by about 0.19 ns over route-6's.

5. Trials after gate-2
======================

Run E built main at a5013af (gate-1, the SRAM port gates with their
trailing edge, the spares and the outline of gate-2, no wire limit) from a
clean clone at eight threads, and was stopped in detailed routing once the
trials below had given their figures. Three further changes were tried on
it, each judged at global route. Table 5.1 gives the stage reports, in the
terms of Table 3.1.

.. table:: Table 5.1 Stage reports of run E and the trials after it

   ============ ============ ======== =========== ========= ==========
   Run          Stage        Cells    Area (um2)  WNS (ns)  Hold (ns)
   ============ ============ ======== =========== ========= ==========
   E            global place 49,359   526,017     -0.800    0.046
   E            placed       50,926   540,486     -0.035    0.083
   E            clock tree   53,734   597,173     0.045     0.053
   E            global route 60,959   615,334     0.004     0.051
   X            global place 45,392   497,547     -125.2    0.010
   aT           global route 54,708   599,798     -0.076    0.055
   zE           clock tree   53,724   591,971     0.021     0.051
   zE           global route 55,071   598,319     0.010     0.049
   zE2          clock tree   53,708   594,424     0.046     0.052
   zE2          global route 55,048   600,824     0.026     0.053
   ============ ============ ======== =========== ========= ==========

* X: global placement kept none of the buffers and resizes of its timing
  repair (``-keep_resize_below_overflow 0``), which had added 28,318 um2 in
  run E. The placement came out 28,470 um2 smaller, but with no buffer on
  the high-fanout nets (worst slack -125 ns), and the placement stage's
  repair_design made no progress on 47,114 nets in 25 minutes, where run
  E's whole placement stage took under two minutes. The trial was stopped
  there, so it gave no figure after placement.
* aT: global route on gate-1's clock tree database with the antenna
  buffers of flow/kottayam_abd/antenna.tcl. Global route's repair had put
  4,042 of gate-1's 6,274 diodes on nets with 20 or more, nearly all of
  them one-sink nets of 650 to 1,500 um from an SRAM pin buffer or a
  placement buffer to a capture flop's D pin (gate area 0.159 um2, for
  example u_sample_buffer capture bit 0, 1,115 um from its macro's pin
  buffer, 55 diodes). Each diode adds only about 174 to the side-area
  ratio that met1 to met4 allow, and with met4 as the top signal layer the
  router has no layer above such a run for a jumper. A buf_8 at the sink
  (gate area 0.7425 um2) took the place of 5,175 diodes on 202 nets, and
  antenna repair then added 70. Global route came out 9,742 um2 smaller
  than gate-1's, with the same slack.
* zE: run E's placement with the antenna buffers and every clone of four
  sinks or fewer as sdlclkp_1. The clock tree came out 5,202 um2 smaller,
  but the latest leaf mean rose from 3.423 to 3.488 ns, set by a
  sdlclkp_1 clone of u_sample_in whose four sinks spread over 75 um.
* zE2: as zE, with sdlclkp_1 only where the clone's load, taken as 1.8 fF
  a sink and 0.17 fF a micron of its span, is 13 fF or less, where it is
  as fast as sdlclkp_4 at ss. 665 of the 1,911 clones took sdlclkp_1, the
  latest leaf mean stayed at 3.420 ns, and 236 nets took a buf_8 in place
  of 6,141 diodes (64 more diodes after). Global route came out 14,510 um2
  below run E's, with 1,100 diodes against 7,221. Both changes are on main
  (1ef78e1).

At global route zE2 holds 600,824 um2, of which 4,134 um2 are spare cells.
With route-6's 7,043 um2 from global route to the final layout, the
function would end near 603,700 um2, above the release 1.1 target of
581,445 um2. The clone count sets most of the remainder: 1,911 clones of
the bank and unit gates at 18.8 to 22.5 um2 each hold about 40,500 um2,
against route-6's 1,184, because the flops of one enable are spread among
the flops of other enables.
