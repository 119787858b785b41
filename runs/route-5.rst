.. ============================================================================
.. route-5.rst  fill mended at the guarded cells
.. ============================================================================

=====================================================
Run route-5: the fill mended beside the and2_0 cells
=====================================================

Run route-5 is the whole flow from a clean checkout of main at commit
0bee4de, with build/ an empty link and ``THREADS=8``. A first ``make
signoff`` built the stages up to the floorplan in about a minute and was
stopped three minutes into global placement, so that the views could be
compared before the sign-off. ``make views`` then built every stage from
global placement and the views in 1 h 31 min.
The ECO stage was the first to run with the change of 4085763. Before the
sign-off the checkout was pulled forward, with no stage's inputs changed
except the GDS writer's: 5c32672 (GDS without timestamps), 0e5202c (release
manifest), 90d496f (empty pending list), 08e0e6f (clock check by corner),
bd1ed43 (lane code_valid proof) and 75205aa (route-5's views). ``make
signoff`` then wrote the GDS and ran the sign-off and the project's own
checks.

1. Cause and fix
================

Route-4 failed placement, DRC and LVS on one cause. The ECO put a one-site
guard filler left of each and2_0 against npc.2, and filler_placement, which
does not see those guards, put its own cells on the same sites (522
overlaps, 24 npc.2 markers, and a Magic extraction that merged 287 pairs of
fillers). Route-5's ECO keeps the one-site padding at legalization and
places no guard. After the fill, each filler that ends at an and2_0's left
edge gives way to a one-site filler at the edge, and the rest of its width
is filled again. The stage reported::

   eco: 234 fillers at the left of guarded cells replaced
   eco: g_lane\[0\].u_lane.c8926 abuts a sky130_fd_sc_hd__diode_2 on its left

The diode was placed by antenna repair after the legalization. The kit's
deck judges it in the sign-off.

2. Before and after
===================

Table 2.1 compares route-4 and route-5, from the sign-off of each and the
stage reports.

.. table:: Table 2.1 Route-4 against route-5

   ===================== ============================================= =============================================
   Item                  route-4                                       route-5
   ===================== ============================================= =============================================
   placement             522 filler overlaps at the guard sites        met (4 of 4)
   LVS                   extraction error: two fillers on one spot     met (10 of 10)
   DRC                   24 npc.2                                      met (236 rules of the kit's deck, 0 markers)
   setup, func at ss     met, +0.261 ns                                met, +0.256 ns (45 of 45 timing items)
   hold, both modes      met, +0.023 ns                                met, +0.029 ns
   clock tree (own)      3.314 ns, 0.474 ns                            3.334 ns, 0.460 ns
   electrical, antenna   met (19 of 19), met                           met (19 of 19), met
   power, IR             181.72 mW, 0.104% and 0.106%                  181.72 mW, 0.104% and 0.106%
   cells placed, final   55,757, 66,255                                55,757, 66,445
   ===================== ============================================= =============================================

The stages up to the clock tree repeated route-4 exactly (55,757 placed and
57,904 cells after the tree, with the same slack). Global route did not:
route-5 ended the stage with 65,843 cells against route-4's 65,551, at the
same -0.009 ns, on the same inputs and thread count. The cause was not
looked into. The routed layout before the ECO read setup -0.023 ns, hold
+0.043 ns, 357 slew and 20 load misses, 5 antenna nets and a clock from
2.776 to 3.358 ns (0.582 ns of skew). The ECO made 13 delay buffers,
resized 561 cells and put 181 buffers on 199 nets for slew, and its antenna
rounds went from 18 to 5 to 0 nets. Its final report reads setup
+0.256 ns at ss and hold +0.040 ns at ff in mode func.

The second read of the routed extraction, after the delay buffers, warns
of 52 pin entries on 13 branch nets that the buffers split (STA-1651). Those
nets carry partial parasitics in the ECO's repair only; the final report
and the sign-off read a fresh extraction of the final layout.

3. Sign-off
===========

``signoff run signoff/kottayam_abd.toml -j 8 --record``, the sign-off step
of ``make signoff``, ended::

   SIGNOFF PASS kottayam_abd: 31 passed; not applicable: frozen, levels, record

Its console output is route-5-signoff.txt, and runs/signoff.csv holds the
figures it recorded (setup +0.256 ns, hold +0.029 ns, 181.72 mW, cell area
643,567 um2, die 5,399,500 um2). Its DRC deck ran for 38 min. The
project's own checks then passed, and ``make signoff`` ended ``signoff: the
command and every own check ran and passed`` after 47 min 30 s, the GDS
(25 s) included:

* floorplan and scan targets (46.03% starting utilization, aspect 1.501,
  ten macros in place, every pin on its edge, 8 of 8 chains reach a scan
  flop);
* clock check at ss on the SPEF of the views: 3.334 ns insertion delay at
  an energy table flip-flop of the equalizer, 2.874 ns at the earliest sink
  (a sample buffer macro's clk0), 0.460 ns of skew;
* scan shift: 8 chains, 9,071 flops (seven of 1,255 on clk, one of 286 on
  clk_ring);
* reset simulation of the final netlist: 2,017 clk and 246 clk_ring
  cycles, 4,525 edges checked, no control output unknown;
* view checks: the abstract's 101 pins on their layers and edges, and each
  model within the functional budgets, kinder than flat timing by up to
  0.404 ns at ss, 0.216 ns at tt and 0.134 ns at ff (sample_data setup).

The release run, ``signoff run signoff/kottayam_abd.toml --release -j 6``
on the same build, ran beside it and ended::

   SIGNOFF PASS kottayam_abd: 32 passed; not applicable: frozen, levels

in 41 min. Its console output is release-1.0-signoff.txt. Every planted
fault of the configuration failed its check as it should (faults, 4 of 4).

4. Not checked
==============

DRC density was not checked, and the SRAMs are black boxes to DRC and LVS.
Paths through the SRAMs rest on the macro's typical-only timing view, so
their slack, the power and the IR drop are estimates.
