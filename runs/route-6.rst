.. ============================================================================
.. route-6.rst  repeatable flow, antenna diodes, corrected views
.. ============================================================================

====================================================================
Runs route-6 and route-7: two clean builds of release 1.0.1
====================================================================

Runs route-6 and route-7 are two builds of the flow, each from its own clean
clone of main with build/ an empty link to a folder outside the checkout,
at ``THREADS=8``. They ran side by side on one machine, started within a
minute of each other, not one after the other. Each started ``make
signoff`` at commit 7c1f960. During detailed routing both clones were moved
to a999ba0, which changes only the ECO settings that the fill and ECO
stages read after that point, and ``make signoff`` was stopped so that
``make views`` could build the stages from routing to the views. The views
were committed from route-7 (4b2ba46, no stage input changed), and ``make
signoff`` ran in both clones, keeping every stage.

That first sign-off ended ``SIGNOFF FAIL kottayam_abd (not signed off): 29
passed; failed: faults`` in both, because the project's timing model check
missed by 9 ps at ss on one port (section 6). The views stage was corrected
(72ae3b9), ``make views`` wrote the views again in both clones, they were
committed (88fb2d2, d4e7782), the pending list was emptied (0052925), and
``make signoff`` ran again in both, keeping every stage before the views.
That second sign-off ended ``SIGNOFF PASS kottayam_abd: 30 passed; not applicable: lock, frozen, levels, record`` in both, and every project
check passed. Route-7 is the one whose ``--record`` renewed
runs/signoff.csv, and the release run, ``signoff run --release``, ran on its
build and ended ``SIGNOFF PASS kottayam_abd: 31 passed; not applicable: lock, frozen, levels``. They follow run rebuild-1.0, the clean
rebuild of release 1.0 that failed antenna and rebuilt.

1. Why the flow did not repeat
==============================

Route-5's 4_cts database was routed globally twice more, at seven threads,
with a copy of the stage that wrote every instance, net and route guide
after each step. Both runs and route-5 agreed after every step (global
route, repair_design, setup and hold repair, detailed placement, the
incremental route and antenna repair, 7,938 diodes each). Global route
itself repeats.

The divergence starts in synthesis. Eleven syntheses of commit 9985cfb
gave eleven different netlists: route-5's, two from whole builds side by
side, and eight from the synthesis stage alone, two of them with ASLR off
(``setarch -R``). Their cell counts by type and their logs were equal. The
netlists first differ in the order of the wires that ``splitnets`` adds,
and ABC and the cell enumeration (``rename -enumerate``) follow that order,
so the same cells came out under other names and in another order. The
placer reads both, so every later stage followed another layout. Cell
counts, which the earlier records compared, cannot show this.

``yosys sort`` now runs after splitnets, dfflibmap, ABC and insbuf
(commit 6a45c55). Three syntheses then gave one netlist, two of them in
builds side by side, and two whole builds of commit d392268 (trial-3a and
trial-3b) gave equal DEF files of every stage up to global route.

2. The prefix adders
====================

With sorted input, ABC mapped the 26-bit Kogge-Stone adders of the trellis
compare differently, and trial-3a's clock tree report read:

.. code-block:: text

   func  setup WNS ss ns  -0.624
   func  setup TNS ss ns  -20.547

against +0.057 ns on route-5. The worst path ran 8 ns through
``u_equalizer.g_compare[0].u_compare``. ABC's default script rebuilds an
adder for area: alone at ss, the adder took 7.25 ns in 135 cells with
sorted input and 6.10 ns in 163 cells without, so route-5 met timing on the
order that its run happened to give. Mapped with ``strash; map`` only, the
adder keeps its prefix tree and takes 2.92 ns in 329 cells (commit
e805e83), for 0.56% more cell area in the block. The trials were stopped
in detailed routing.

3. Antenna repair that converges
================================

Rebuild-1.0 ended its ECO with two nets over the antenna rule, and the stage
passed. Both nets already carried diodes, so global-route repair added none
(GRT-0243), and those diodes did not protect the gate: the report gave
each gate's limit as 400, the limit with no diode, because the wire piece
that reached the gate joined the diodes only through a higher layer. The
ECO now reads ``check_antennas``' report after its reroute and puts diodes
beside each gate pin over the rule, as many as lift the pin's limit above
its ratio with 30% margin by the metal layers' PWL of the technology LEF
(one ``sky130_fd_sc_hd__diode_2`` lifts 400 to 2,774). The diodes are
legalized with every other cell locked, their nets are routed again, and
the rounds repeat. The stage fails when a pin is still over the rule after
five rounds (commits 7c1f960 and a999ba0).

The method was first run on route-5's final database with the diodes of
the 150 nets that the report showed over the rule without them (2,245
diodes) removed and those nets routed again, a harder case than any ECO
sees. Table 3.1 gives the rounds.

.. table:: Table 3.1 Antenna rounds on route-5's layout without 2,245 diodes

   ======= ================== ================
   Round   Gate pins over     Diodes added
   ======= ================== ================
   0       128                1,153
   1       14                 108
   2       1                  1
   3       1                  none, the test stopped
   ======= ================== ================

Each round routes its nets again whole, which can put another pin of the
same net over the rule. Rounds 2 and 3 each found one pin of the clock net
clk_tap_3_0_0_net (745, then 401 against 400), so the stage allows five
rounds. The test ran the stage's procedures in a script of its own, outside
the repository, at four threads.

4. Extraction of the split clock nets
=====================================

The ECO's delay buffers at early clock leaves split routed clock nets, and
its second read of the extraction skipped the leaf pins that the buffers
took over (STA-1651, 52 entries on 13 nets on route-5), so repair saw
partial parasitics there. The ECO now writes a copy of each corner's SPEF in
which every such leaf pin is renamed to the input of the outermost buffer,
which stands where the pin stood, and reads that copy (commit 7c1f960).
The routed nets stay fully annotated, and only the short nets behind the
buffers take the placement estimate. A missing pin stops the stage.

Route-6 needed no delay buffer (routed skew 0.485 ns against the ECO's
0.5 ns target), so the move did not run there. It was run on route-5's
filled database with the ECO's own procedures: 13 buffers, 13 load pins
moved, no STA-1651 warning on the moved copy, against 52 on the plain file
read afterwards in the same session. The worst slacks stayed at -0.023 ns
setup and +0.043 ns hold, because no worst path runs through those nets.

5. Repeating builds
===================

``make stage-digests`` wrote the SHA-256 of every stage database as DEF,
of the netlists, the extractions, the views, the final DEF and the GDS.
Route-6 and route-7 gave the same 33 lines (route-6-digests.txt, written
after the views were rewritten), and both release manifests are equal. Table 5.1 gives the stage reports, which are
the same for both.

.. table:: Table 5.1 Stage reports of route-6 and route-7

   ============== ========= ========== ========= =========
   Stage          Cells     WNS (ns)   TNS (ns)  Hold (ns)
   ============== ========= ========== ========= =========
   global place   55,277    -1.602     -11.65    0.138
   placed         56,333    -0.135     -0.675    0.165
   clock tree     58,391    0.043      0.000     0.053
   global route   65,429    -0.049     -0.049    0.036
   final          65,951    0.227      0.000     0.042
   ============== ========= ========== ========= =========

The ECO found the routed layout at setup -0.034 ns, hold +0.047 ns, 457
slew and 25 load misses and 5 antenna nets, and its antenna rounds went:

.. code-block:: text

   eco: antenna round 0, 33 gate pins over the rule
   eco: antenna round 1, 4 gate pins over the rule
   eco: antenna round 2, 0 gate pins over the rule

with 135 diodes beside 37 gate pins. The stages took 1 h 55 min to the
views on each build (global placement 13 min, detailed routing 33 min, the
ECO 52 min with its three detailed routes), and the sign-off about 46 min,
with three runs of the DRC deck side by side.

6. Timing models
================

write_timing_model times the block with the SDC's derates set aside, so
release 1.0's setup and hold arcs were nominal and the models were kinder
than flat timing by up to 0.404 ns (sample_data setup at ss, 0.271 ns of
late data derate and 0.134 ns of early capture derate). The views stage now
times each input's constraint paths again with and without the derates,
requires the nominal figure to equal the written one within 1 ps, and adds
the difference (commit 19637de). ``make views-check`` fails a port whose
model margin exceeds flat timing by more than 20 ps at any corner.

Route-6's first views still failed it at ss:

.. code-block:: text

   views: FAIL ss  sample_data[32]  hold margin 1.666 of the model is kinder than flat 1.637 by 0.029 ns

sample_data[32] reaches its first cell, a buf_12, over a net of 0.10 pF.
The model drove that net from an edge of the driver's slew at the pin
(0.79 ns rise, 0.44 ns fall at ss), so the slew degraded again along the
wire, while flat timing drives it from the buf_2 and its slew at the buf_12
stays near that at the pin (0.45 ns fall). The later edge gave the model's
hold 29 ps of credit. Both sign-offs of that state failed faults, because
the planted fault kind_setup_arc needs the check to pass without it. A
first fix kept the driving cells in the session and read their delay at the
pins, where OpenSTA reports no arrival beyond the input delay, so its driver
terms were zero and it was dropped before any commit. The fix that stands
(commit 72ae3b9) keeps the data inputs' driving cells while the model is
written, and takes out of each arc the difference between the driver's and
the pin edge's arrival at the cells that the pin drives, timed again from a
copy of the constraints without drivers, which the check reads as the
model's. Table 6.1 gives the largest excess before and after.

.. table:: Table 6.1 Largest excess of a model margin over flat timing

   ======== ========================= ================================= ==========================
   Corner   route-5 (release 1.0)     route-6, first views              route-6, views of 72ae3b9
   ======== ========================= ================================= ==========================
   ss       0.404 (sample_data setup) 0.029 (sample_data[32] hold)      0.005 (scan_in[7] setup)
   tt       0.216 (sample_data setup) 0.008 (sample_data[32] hold)      0.003 (ring_in setup)
   ff       0.134 (sample_data setup) 0.002 (report_ready hold)         0.000 (ring_in setup)
   ======== ========================= ================================= ==========================

The driver terms reach 0.58 ns on sample_data[32] setup at ss. At the
outputs the models lie 0.17 to 0.28 ns below flat timing at ss. The planted
fault kind_setup_arc, a setup arc 0.1 ns too small, made the new check fail
by 0.101 ns when it was run by hand on route-6's database.

7. SRAM derates and budgets
===========================

The SRAMs' delays now take a late derate of 1.79 and an early derate of
0.66, and their setup checks the late one, from the ratio of route-5's
mean clock insertion delays at ss, tt and ff (3.118, 1.743 and 1.152 ns).
The early factor reaches the hold checks as 0.019 ns of extra hold
uncertainty at the macro clock pins, because the sign-off's sdc check reads
an early check derate below 1 as kinder (commit e76dcc1). On route-5's
layout the worst read capture from dout1 fell from 3.511 to 3.267 ns of
slack and the worst macro input hold at ff from 0.262 to 0.243 ns, and the
block's worst slacks did not move. ``make sram-budgets`` on route-6 gave
the smallest budgets as 3.677 ns of read delay at dout1 of sample macro 4
(0.64 ns in use) and 4.759 ns of setup time at addr0 of metric macro 1
(0.184 ns in use). Route-6's own corner ratio is 3.023 / 1.694 = 1.78 and
1.123 / 1.694 = 0.66.

8. Sign-off
===========

The second sign-off passed every check in both builds, among them slack
(45 of 45: setup +0.227 ns at ss, hold +0.032 ns at ff in shift mode),
electrical (19 of 19), antenna, routing, DRC (0 markers), LVS (10 of 10),
placement, IR (1.90 mV, 0.106%), power (181.6 mW), rebuilt (6 of 6) and
faults (5 of 5). The project's own checks in ``make signoff`` gave, the
same in both builds:

* floorplan and scan targets: passed;
* clock check at ss: 3.189 ns insertion delay, 2.681 ns at the earliest
  sink, 3.023 ns mean, 0.508 ns skew, passed;
* SRAM budgets: passed;
* scan shift: 8 chains, 9,071 flops, passed;
* reset simulation: 2,017 clk and 246 clk_ring cycles, 4,525 edges, no
  unknown control output, passed;
* views: the abstract's pins, and every model within 5 ps of flat timing,
  passed.

Lock was not applicable because the clones stand without the lock folder
that the sign-off compares against. In the first sign-off, route-7's own
views check read a copy of check_port_timing.tcl from the dropped attempt
of section 6, which had been put into its clone, so that one result is void;
route-6's was valid and is the one quoted in section 6.

9. Not checked
==============

DRC density was not checked, and the SRAMs are black boxes to DRC and LVS.
Paths through the SRAMs rest on the macro's typical view, scaled by the
corner ratio, and the power and IR drop take 12 mW for each SRAM, so they
are estimates. The builds were not repeated on another machine or at
another thread count, and not one after the other.
