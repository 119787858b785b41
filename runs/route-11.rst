.. ============================================================================
.. route-11.rst  ring reset mend, build and sign-off
.. ============================================================================

===========================================
Run route-11: ring reset against the copy
===========================================

Run route-11 built main from a clean clone with build/ an empty link to a
folder outside the checkout, with ``make gds views THREADS=8`` at commit
d7da8d4, the RTL change below. Run route-12 built the same commit beside
it from a second clean clone at four threads. Route-11's views were then
committed (761575a), the clone was moved there, and ``make signoff``
ran in it with every stage kept.

1. Cause
========

``rst_ring_n`` cleared the ring's load toggle together with its
configuration registers and segment, and the core took every change of the
synchronized toggle for a load. With the toggle at 1 (an even number of
host loads since the ring's own load) the clear reached the core as a load,
and the core copied the defaults and captured its counters about three clk
cycles after the fall. With the toggle at 0 nothing happened until the own
load. A load whose toggle the reset cleared before the core sampled it got
no copy and no capture, so the next readback showed the counters of an
older capture. A copy taken at the clk edge at which the reset's clear
reached the configuration registers could hold some loaded bits and some
defaults, and nothing replaced it until the own load.

2. Fix
======

The ring domain's reset enters clk through a second ``abd_sync``
(``u_running_sync``, commit d7da8d4). While it reads the ring in reset, the
core expects the toggle at 0, so the reset's own clear never counts as a
load, and a toggle that arrives while it still reads the reset is taken as
soon as it reads the ring running. The configuration registers are sampled
every cycle until the synchronized toggle arrives, and the sample taken at
that edge becomes the core's copy two cycles later only if the synchronized
ring reset has not asserted since. A reset that met the sample shows there
within those two cycles, because the crossing's delay is bounded to one clk
period. The copy still lands within 6 clk cycles of the load. The core
captures its counters when it sees the ring reset assert, as well as with
each copy, so a load just before a reset is never missing from the next
readback. The mend adds 125 sample flops, an abd_sync and a few gates.

3. Tests
========

The locked testbench passes on the mended RTL (bench 16 of 16 in the
sign-off, search 6,521 cycles, sample read latency 5 cycles), and so do
coverage and the mutant draw. The ring reset test (tests/ring_reset, in CI)
passes its 41 checks in about 10 s. On the ring unit of 152b63d, the last
commit before the mend, ``make ring-reset-test-bad`` gave::

   RING_RESET FAIL case 1b at 511003.544 ns: reports for timeslots 0, expected 1: w3 requests timeslot 0 only with bit 0 of the copy, ...
   RING_RESET FAIL case 2.0 at 1288403.301 ns: readback detect_count 0, drop_count 0, stall_count 0, expected detect_count 0, drop_count 1, stall_count 0 as the reset fell, which is the capture before E
   RING_RESET FAIL: 2 errors in 39 checks

Case 1a passes there, because its toggle is already 0 at the fall, and so
do the later offsets of case 2, where the core saw the toggle before the
clear. Case 3 needs the new synchronizer and is left out on that unit. A
copy of the mended unit with the toggle gating taken out (the core tracks
the toggle during a ring reset and takes no request until it reads the
ring running) passed cases 1 and 2, since in a simulation without delays
both synchronizers change at the same edge. Case 3 was then added: in scan
mode, with the release 1 ns before a clk_ring edge, it holds the first
stage of the ring reset synchronizer one edge longer, as a late resolution
would, and that copy fails it with the loaded mask kept after the own load.

4. Build
========

Table 4.1 gives the stage figures of route-11 beside route-9's, from the
stages' own reports. Area is the standard-cell area with the spare cells.

.. table:: Table 4.1 Stage figures

   ============== ======== ========== ========== ========= ============ ============
   Stage          Run      Cells      WNS (ns)   Hold (ns) Area (um2)   Time
   ============== ======== ========== ========== ========= ============ ============
   global place   route-9  49,527     -1.433     0.067     528,428
                  route-11 49,650     -0.883     0.069     531,789      737 s
   placed         route-9  51,087     -0.131     0.096     542,801
                  route-11 51,208     -0.109     0.098     546,114      73 s
   clock tree     route-9  53,898     0.052      0.051     597,506
                  route-11 53,956     0.052      0.050     601,663      141 s
   global route   route-9  55,353     0.002      0.051     604,028
                  route-11 55,335     -0.024     0.051     608,092      211 s
   final          route-9  55,879     0.110      0.028     611,146
                  route-11 55,831     0.199      0.032     615,655      1,426 s route,
                                                                        1,428 s ECO
   ============== ======== ========== ========== ========= ============ ============

Synthesis gave 45,695 cells. The tree stage built 29 taps, 258 branches
and 2,140 leaves, 1,937 of them gate clones, of which 379 are sdlclkp_1
(route-9: 717, at the 13 fF limit). The ECO found the routed clock from
2.703 to 3.387 ns at ss, put delay buffers at 65 early leaves, unrouted
3,089 nets and routed them in the same session without a DRT-1231 stop.
Its antenna rounds found 43, 2 and no gate pins over the rule. The build
took 1 h 17 min to the views at eight threads. Route-12, beside it at
four threads, took 1 h 50 min of stages, and ``make stage-digests`` gave
the same 35 lines in both builds (route-11-digests.txt): every stage
database as DEF, the netlists, SPEF, views and GDS.

5. Sign-off
===========

``make signoff`` ran at 761575a in the same build, keeping every stage.
The console output is route-11-signoff.txt in this folder, and
signoff.csv was renewed from its ``--record``::

   SIGNOFF PASS kottayam_abd: 30 passed; not applicable: lock, frozen, levels, record

Lock has nothing to compare in a clean clone; ``signoff lock`` passes in
the project. Crossings passed 8 of 8 items, with the new synchroniser entry
for the ring reset and the qualified entry ending at configuration_sample.
Clock pin slew at tt, route-9's open item, came to 130.28 ps against
150 ps, so its pending row was removed before the run. The project's own
checks all passed:

.. table:: Table 5.1 Project checks on route-11

   ========================== ================================================ ========
   Check                      Result                                           Verdict
   ========================== ================================================ ========
   floorplan and scan targets 46.06% at the start, every target, 8 chains      pass
   clock, ss                  insertion 3.386 ns, skew 0.523 ns (8,946 sinks)  pass
   SRAM budgets, func, shift  every port group                                 pass
   scan_en settling           clk held low 14.392 ns after a change (20 ns)    pass
   spare cells                56 groups, 504 cells, 4,134 um2                  pass
   scan shift simulation      8 chains, 9,212 flops                            pass
   four-state reset           4,525 edges, none unknown                        pass
   views, ss, tt and ff       within 0.010, 0.002 and 0.000 ns of flat timing  pass
   ========================== ================================================ ========

6. Before and after
===================

Table 6.1 sets route-11's sign-off figures beside route-9's. Function area
is the sign-off's cell area less the 4,134 um2 of spare cells, and logic
and clock power is its power less the 120 mW taken for the SRAMs. Route-9's
power came from the workload with every other timeslot selected, 12
searches in 7 timeslots. Route-11's comes from the workload with every
timeslot selected, four searches a timeslot once the timeslots are
numbered (20 searches in 7 timeslots), so the two power figures differ in
load as well as in layout.

.. table:: Table 6.1 Route-9 and route-11

   ============================== ================ ================ ============
   Quantity                       route-9          route-11         Limit
   ============================== ================ ================ ============
   setup, ss                      +0.110 ns        +0.199 ns        0
   hold, ff (shift)               +0.027 ns        +0.021 ns        0
   clock pin slew, tt             188.65 ps        130.28 ps        150 ps
   insertion, skew at ss          3.443, 0.525 ns  3.386, 0.523 ns  3.5, 0.6 ns
   cell area                      611,146 um2      615,655 um2
   function cell area             607,012 um2      611,521 um2      581,445 um2
   power, tt                      147.6 mW         152.0 mW
   logic and clock power          27.6 mW          32.0 mW          55.4 mW
   workload of the power figure   every other      every timeslot,
                                  timeslot, 2      4 searches a
                                  searches a       timeslot
                                  timeslot
   static IR drop, VPWR           0.083%           0.083%           3%
   die                            5,336,524 um2    5,343,813 um2    5,412,500
   scan flops                     9,082            9,212
   ============================== ================ ================ ============

The power split on route-11 is 120.57 mW in the SRAMs, 20.85 mW in the
clock network, 7.08 mW in registers and 3.54 mW in combinational logic, over
the 4.18 ms of the workload run. Route-9's was 120.40, 19.97, 5.12 and
2.11 mW on its lighter workload. The mend's sample register and
synchronizer add 130 flops and about 4,500 um2, which the area target,
missed since route-9, does not absorb.

7. Scan chain count in CI
=========================

CI now stitches the chains and runs the floorplan and scan check on the
stitched database. To see the item fail, route-11's globally placed
database was stitched by a copy of the stitch stage with ``scan_chains``
set to 7, outside the build, and checked::

   check: FAIL chains                 7 of 8 scan_in ports reach a scan flop
   check: 1 failures

On route-11's own stitched database the item gives ``8 of 8 scan_in ports
reach a scan flop``.

8. Pictures
===========

The placement by unit (scripts/unit_map.py on the placed database) is
route-11_place.png, and the routed layout (scripts/layout_png.py on the
final GDS) is route-11.png.

.. image:: route-11_place.png

.. image:: route-11.png

9. Open
=======

* The function cell area target stays missed (pending list), now by
  30,076 um2.
* The insertion delay is 3.386 ns against 3.5 ns at ss.
* The ECO's whole reroute after DRT-1231 was not needed on this layout,
  and the cause of that stop on route-9 was not found.
* The ring reset test checks the hold-back of a torn sample only by its
  logic: no simulation here models a reset clearing flops at different
  times, and the crossing check verifies structure only.
* The scan_en tree is still a chain from repair_design, and no capture
  cycle is simulated.
* On the workload case with every timeslot selected, the model (and so
  the RTL) decodes two bursts with a second path with 10 and 1 data bit
  errors and reports one noise-only slot as a detection. The model's
  sanity test lists both as misses (verification notes, section 1).
* No release run was made, and no release is cut from this layout.
