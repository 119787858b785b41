.. ============================================================================
.. route-3.rst  pipelined RTL, data-flow placement and closure
.. ============================================================================

=================================================
Run route-3: pipelined RTL and the closure run
=================================================

Run route-3 is ``make signoff THREADS=8`` from a clean checkout of main with
build/ an empty link. The checkout was made at commit 563abcd and pulled forward
while the run went on, before each changed stage started: the ECO stage
ran with the flow of a974822, and the sign-off with the committed views
and pending list of a37a01c, whose every stage input equals a974822's. The
first ``make signoff`` took 1 h 54 min to the views. It was then stopped,
the views were committed (``make views-commit``), and a second ``make
signoff`` found every stage's inputs unchanged and ran the sign-off and the
project's own checks.

A trial run of the same flow, at commit 7b3c0dd, took the clock pins as
driven by a clkbuf_16. Its sign-off showed that the sdc check takes no
driver above drive 8, that routing left lane 2's gate clones early (skew
0.621 ns extracted), and that the sign-off's extraction read setup 0.2 ns
worse and 85 pins over the slew limit where the flow's read 3. Route-3
carries the fixes: a clkbuf_8 driver, leaf balancing in the ECO stage and
wider ECO margins.

1. Cell count and long paths
============================

The equalizer and estimator were mapped with a delay-oriented ABC script in
route-2, which doubled their cells, and route-2's setup miss lay on the same
paths. The RTL was pipelined instead (specification, sections 4.6, 4.7 and
6.2), and every unit is mapped with the area-oriented call, repair sizing
and buffering on placed wires. Table 1.1 compares the counts.

.. table:: Table 1.1 Cells before and after

   ================================ ============ ============
   Figure                           route-2      route-3
   ================================ ============ ============
   synthesized standard cells       64,243       50,612
   placed standard cells            68,975       55,757
   final standard cells             74,672       66,580
   flops (placed)                   8,280        9,076
   search time (bench)              5,735        6,521
   setup WNS after placement        −0.347 ns    −0.098 ns
   ================================ ============ ============

The placed count is judged within 5% of the period at ss with scan flops,
clock gates, derates and uncertainty (−0.62 ns): placement gave
−0.098 ns and −0.253 ns of TNS. Table 5.2 of the specification gives the
cells by unit.

2. Wire estimates
=================

The wire estimates were compared on route-2's final layout, whose
extraction gave WNS −0.545 ns in the same session's timing. The placement
estimate, the average of met2 and met3, read −0.556 ns (endpoint mean
0.076 ns pessimistic over 5,191 endpoints). Global routes with the
platform's layer values read −1.118 ns (mean 0.416 ns pessimistic). Halving
the layer resistance changed that by 0.02 ns, and taking each signal
layer's capacitance at 0.8 of the platform's gave −0.560 ns (mean 0.044 ns
optimistic, worst 200 endpoints within 0.007 ns). The global-route stage
uses that scale. Repair at global route then added one buffer, where
route-2's added 4,400.

3. Floorplan and placement
==========================

The band between the macro rows is 17% used (free area density of the
stage reports), so the placement density is 0.35, twice that. Each unit
starts packed at the centre of its part of the band along the data flow,
and the placer spreads it from there. The picture route-3_global.png
(scripts/unit_map.py, flops and cells coloured by unit) shows sample input
(orange) west of the lanes (blues), the estimator (magenta), the equalizer
(green) and the report (brown) toward the metric macros and the east pins.
The west tenth of the band stays empty at this use; the sample input stage
sits about 1 mm from its pins, and its port paths pass (sign-off slack). The
core is 2,820.72 x 1,879.52 um and the die 2,840.92 x 1,900.61 um
(5,399,500 um2 in the sign-off, goal at most 5,412,500).

Every SRAM signal pin has a buf_4 of its own just outside the halo
(870 pins), which keeps the pins' slew, load and antenna ratio low.

4. Clock tree
=============

The tree of section 8.1 of the specification replaced route-2's (one trunk,
eight taps, branches of 192 sinks, a gate clone per branch). Table 4.1 gives
the trials on placed databases, measured by clock_tree_check.tcl at ss with
placement estimates, and the final figure on the extracted layout.

.. table:: Table 4.1 Clock trials

   ========================================================= ========= ======
   Tree                                                      Insertion Skew
   ========================================================= ========= ======
   route-2's tree, route-2 placement                         4.019     0.688
   gate clones at the leaves, 8 taps on the spine            3.989     0.345
   two spine buffers, 8 equal taps by count                  4.243     0.380
   taps on a grid of half columns, 4 spines, buf_16 trunk    3.937     0.364
   as above, new placement                                   3.983     0.392
   one trunk for each spine, taps of 12 branches at most     3.915     0.387
   gated leaves of 8 within 80 um                            3.801     0.373
   clock pins driven by clkbuf_16 (trial)                    3.380     0.373
   route-3 routed, before the ECO (flow extraction)          3.466     0.702
   route-3 final, extracted (see section 5)                  3.472     0.521
   ========================================================= ========= ======

Splitting the latest leaves and branches in two made it worse (4.26 ns),
because each split loaded the level above, and so did a centre buffer
between the trunk and the spine (4.24 ns). The largest single gain was the
driver of the clock pin: a buf_2 took 0.38 ns with 0.5 ns of slew into the
trunks. The sign-off takes no driver above drive 8, so route-3 uses a
clkbuf_8. Routing left 0.70 ns of skew, and the ECO stage put 94 clkbuf_2
delay buffers ahead of the early leaves, but 47 of their nets got no wires
(section 5).

5. Before and after
===================

Table 5.1 gives each class of route-2's misses before and after.

.. table:: Table 5.1 Violation classes, route-2 against route-3

   ==================== ============================================= =============================================
   Class                route-2                                       route-3
   ==================== ============================================= =============================================
   setup, func at ss    −0.644 ns on 285 endpoints                    met (45 of 45 timing items)
   hold, both modes     met, worst +0.072 ns                          met
   clock tree (own)     3.836 ns insertion, 0.650 ns skew             3.472 ns, 0.521 ns, but 47 nets open
   clock pin slew, tt   487 ps on 1,350 pins                          met (clocks 16 of 16)
   electrical           110 SRAM inputs over slew, 5 outputs over     60 pins over slew at ss, 15 over load, on
                        load                                          wire buffers ahead of the SRAM pin buffers
   antenna              9 nets                                        2 nets
   gatesim, power, ir   could not start (bit-blasted ports)           see section 6
   routing, parasitics  clean                                         47 ECO clock nets open
   sdc                  scan ports without budgets                    met (21 of 21)
   ==================== ============================================= =============================================

The routed layout before the ECO had setup at +0.054 ns and hold at
−0.022 ns in the flow's extraction, 181 slew and 10 load misses, 7 antenna
nets and 0.702 ns of skew. The ECO round (1,645 nets rerouted) ended at
+0.243 ns setup and +0.041 ns hold. Its delay buffers for the skew were
made before ``global_route -start_incremental``, so the incremental global
route did not see half of their nets and the detailed route left them
without wires. The stage has since been changed to make them inside the
incremental route and to stop on any signal net left without wires
(committed after this run and not yet run through the whole flow).

A trial of the ECO stage with that change, on a copy of route-3's filled
layout and its extraction, made the same 94 delay buffers and left none of
their nets without wires (checked in its final database). It was not taken
through the sign-off.

The trial layout (commit 7b3c0dd) gives the other half of the picture. Its
ECO stage had no leaf balancing and passed the routing and parasitics
checks, and its gatesim, power and ir checks passed (182.86 mW in the
functional workload). It failed drc on 25 npc.2 markers, each an and2_0
beside a decap_12 fill cell or an o21ai_0; the next fix pads and2_0 before
every legalization and keeps decaps off its sides.

6. Sign-off
===========

``signoff run signoff/kottayam_abd.toml -j 8 --record``, the sign-off step
of ``make signoff``, ran on route-3 in 48 minutes and ended::

   SIGNOFF FAIL kottayam_abd (not signed off): 25 passed; failed: routing,
   antenna, drc, lvs, parasitics, electrical; not applicable: frozen,
   levels, record

Its console output is route-3-signoff.txt, and runs/signoff.csv holds the
figures it recorded (setup slack +0.141 ns, hold +0.036 ns, 183.14 mW,
50,612 synthesized cells, die 5,399,500 um2). The pending list it read held
only the clock-tree row, so every miss counted as a failure; signoff/pending
now lists each with its figure and cause, against which the same results
would be open. Passing: lock, rebuilt (6 of 6 views), design, size,
structure, crossings, bench, equiv, slack (45 of 45), grid, corners,
macros, coverage, constrained, exceptions, sdc, clocks, placement, power,
ir (0.10% on VPWR, 0.11% on VGND), gatesim (24 of 24), mutants, rtl, goals
and faults (4 of 4 planted faults caught).

The project's own checks on the final layout: floorplan and scan targets
pass, the clock check passes (3.472 ns insertion, 0.521 ns skew at ss,
extracted, optimistic by the open nets), scan shift passes (8 chains,
9,071 flops), the reset simulation passes (no control output unknown), and
the view checks pass (LEF pins, Liberty against the SDC budgets at ss, tt
and ff).

7. Not checked
==============

The ECO fix for the open nets (commit 7ca8c23) was tried on a copy of
route-3's filled layout and extraction only, not through the whole flow
and sign-off. DRC density was not checked, and the SRAMs are black boxes
to DRC and LVS. Paths through the SRAMs rest on the macro's typical-only
timing view. The clock figures and the timing of the sign-off leave out
the wire delay of the 47 open ECO nets.
