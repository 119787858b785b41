.. ============================================================================
.. route-13.rst  setup uncertainty at the SRAM clock pins, build and sign-off
.. ============================================================================

===================================================
Run route-13: setup uncertainty at the macro clocks
===================================================

Run route-13 built main from a clean clone with build/ an empty link to a
folder outside the checkout, with ``make gds views THREADS=8`` at commit
1c4f205, the constraint change below. Run route-14 built the same commit
beside it from a second clean clone at four threads. Route-13's views were
then committed (83e3cc7), the clone was moved there, and ``make signoff``
ran in it with every stage kept.

1. Cause
========

The SDC of both modes set ``set_clock_uncertainty -hold 0.069`` on the
20 clock pins of the ten SRAM macros and no setup value there. OpenSTA
takes a pin's uncertainty in place of its clock's, so every setup check at
a macro input was timed without uncertainty, and the written SDC views
carried the hold value alone on those pins. A report of one path to
``addr1[0]`` of sample buffer macro 0 on route-13's floorplan database,
once with the SDC before the change and once after, showed no uncertainty
line against 0.35 ns, and the slack went from 11.00 to 10.65 ns.

2. Fix
======

The common SDC now sets ``-setup 0.35`` and ``-hold 0.069`` on the macro
clock pins (commit 1c4f205), so the pins keep the block's setup
uncertainty. Both written SDC views give each of the 20 pins a
``-setup 0.3500`` and a ``-hold 0.0690`` line.

The change costs no path its pass. The SRAM budget check on route-13 finds
every input group at least 4.126 ns inside its setup, at addr0 of metric
buffer macro 1 (Table 5.1). On route-11, with no uncertainty at the macro
inputs, the smallest input margin was 5.261 ns at the same pins, so the
macro inputs were never near the worst paths, which lie in the equalizer.

3. Build
========

Table 3.1 gives the stage figures of route-13 beside route-11's, from the
stages' own reports. Area is the standard-cell area with the spare cells.

.. table:: Table 3.1 Stage figures

   ============== ======== ========== ========== ========= ============ ============
   Stage          Run      Cells      WNS (ns)   Hold (ns) Area (um2)   Time
   ============== ======== ========== ========== ========= ============ ============
   global place   route-11 49,650     -0.883     0.069     531,789
                  route-13 49,644     -0.798     0.063     531,859      872 s
   placed         route-11 51,208     -0.109     0.098     546,114
                  route-13 51,206     -0.170     0.094     546,259      117 s
   clock tree     route-11 53,956     0.052      0.050     601,663
                  route-13 53,920     0.057      0.050     601,602      148 s
   global route   route-11 55,335     -0.024     0.051     608,092
                  route-13 55,342     -0.128     0.050     608,207      297 s
   final          route-11 55,831     0.199      0.032     615,655
                  route-13 55,850     0.073      0.039     615,537      1,931 s route,
                                                                        3,811 s ECO
   ============== ======== ========== ========== ========= ============ ============

The netlists of synthesis and scan and the floorplan database equal
route-11's byte for byte (stage digests), and the layouts part at global
placement, the first stage whose result follows the slack. The worst path from global route to the final
database is in the equalizer (``u_equalizer.stay_term[45]``), at -0.128 ns
at global route and -0.042 ns as routed; the ECO's repair took it to
+0.130 ns on its own extraction, and the final report gives +0.073 ns.
The tree stage built 28 taps, 258 branches and 2,140 leaves, 1,943 of them
gate clones. The ECO found the routed clock from 2.690 to 3.317 ns at ss,
put delay buffers at 30 early leaves and unrouted 3,128 nets. Its router
then stopped on DRT-1231 at
``u_ring.configuration_copy[103]$_DFFE_PN0P_/RESET_B``, a pin on a net
that the ECO had not changed, and the stage routed the saved database
whole in a new session, as it does since route-9. The antenna rounds after
that found 24, 4, 1 and no gate pins over the rule, and the ECO's router
ended with no violation. The build took 2 h 8 min of stages to the views
at eight threads, 64 min of it in the ECO.

4. Sign-off
===========

``make signoff`` ran at 83e3cc7 in the same build, keeping every stage.
The console output is route-13-signoff.txt in this folder, and
signoff.csv was renewed from its ``--record``::

   SIGNOFF PASS kottayam_abd: 30 passed; not applicable: lock, frozen, levels, record

Lock has nothing to compare in a clean clone; ``signoff lock`` passes in
the project. The sdc check passed 21 of 21 items. The project's own checks
all passed:

.. table:: Table 4.1 Project checks on route-13

   ========================== ================================================ ========
   Check                      Result                                           Verdict
   ========================== ================================================ ========
   floorplan and scan targets 46.06% at the start, every target, 8 chains      pass
   clock, ss                  insertion 3.327 ns, skew 0.535 ns (8,946 sinks)  pass
   SRAM budgets, func         every port group                                 pass
   scan_en settling           clk held low 14.613 ns after a change (20 ns)    pass
   spare cells                56 groups, 504 cells, 4,134 um2                  pass
   scan shift simulation      8 chains, 9,212 flops                            pass
   four-state reset           4,525 edges, none unknown                        pass
   views, ss, tt and ff       within 0.009, 0.002 and 0.001 ns of flat timing  pass
   ========================== ================================================ ========

5. Before and after
===================

Table 5.1 sets route-13's sign-off figures beside route-11's. Function area
is the sign-off's cell area less the 4,134 um2 of spare cells, and logic
and clock power is its power less the 120 mW taken for the SRAMs. Both
power figures come from the workload with every timeslot selected, four
searches a timeslot.

.. table:: Table 5.1 Route-11 and route-13

   ============================== ================ ================ ============
   Quantity                       route-11         route-13         Limit
   ============================== ================ ================ ============
   setup, ss                      +0.199 ns        +0.073 ns        0
   hold, ff (shift)               +0.021 ns        +0.029 ns        0
   smallest SRAM input margin,    5.261 ns, no     4.126 ns, with
   func at ss                     uncertainty      0.35 ns
   clock pin slew, tt             130.28 ps        132.64 ps        150 ps
   insertion, skew at ss          3.386, 0.523 ns  3.327, 0.535 ns  3.5, 0.6 ns
   cell area                      615,655 um2      615,537 um2
   function cell area             611,521 um2      611,403 um2      581,445 um2
   power, tt                      152.0 mW         151.7 mW
   logic and clock power          32.0 mW          31.7 mW          55.4 mW
   static IR drop, VPWR           0.083%           0.083%           3%
   die                            5,343,812 um2    5,343,812 um2    5,412,500
   scan flops                     9,212            9,212
   ============================== ================ ================ ============

The power split on route-13 is 120.57 mW in the SRAMs, 20.56 mW in the
clock network, 7.08 mW in registers and 3.54 mW in combinational logic.

6. Pictures
===========

The placement by unit (scripts/unit_map.py on the placed database, written
as DEF) is route-13_place.png, and the routed layout (scripts/layout_png.py
on the final GDS) is route-13.png.

.. image:: route-13_place.png

.. image:: route-13.png

7. Open
=======

* The function cell area target stays missed (pending list), by
  29,958 um2.
* The cause of the ECO's DRT-1231 stop on a net that it did not change was
  not found. With the whole reroute after it, the ECO took 64 minutes here
  against route-11's 24.
* The scan_en tree is still a chain from repair_design, and no capture
  cycle is simulated.
* No release run was made, and no release is cut from this layout.
