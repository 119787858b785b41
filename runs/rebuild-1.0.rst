.. ============================================================================
.. rebuild-1.0.rst  clean rebuild of release 1.0
.. ============================================================================

=============================================
Run rebuild-1.0: release 1.0 built again
=============================================

Run rebuild-1.0 built release 1.0 as a new user would: a clean clone of
main at commit 9985cfb (tag ``v1.0``) on another machine, with build/ an
empty link to a folder outside the checkout, and ``make signoff THREADS=8``.
It took 1 h 50 min and did not sign off::

   SIGNOFF FAIL kottayam_abd (not signed off): 29 passed; failed: antenna, rebuilt; not applicable: frozen, levels, record

1. What differed
================

The stages up to the clock tree gave route-5's cell counts (55,757 placed,
57,904 after the tree). Global route did not: it ended with 65,551 cells,
route-4's figure, where route-5 had 65,843. Three runs on the same inputs
and thread count had given two layouts. Cell counts alone were compared,
so whether the earlier stages gave the same layout is not known.

2. Failed checks
================

The ECO's antenna rounds went from 21 to 3 to 1 gate nets and the stage
ended with these lines, yet did not fail::

   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   eco: 2 nets over the antenna rule after repair

The sign-off's antenna check failed on the same two nets, both driven by a
placement buffer and already carrying diodes:

.. table:: Table 2.1 Antenna misses of rebuild-1.0

   ========= ===================== ======= ============ =======
   Net       Gate pin              Layer   Ratio        Limit
   ========= ===================== ======= ============ =======
   net7936   u_equalizer.c17773/A1 met2    428.31       400
   net7930   u_equalizer.c17775/A1 met3    2,044.38     400
   ========= ===================== ======= ============ =======

The check rebuilt passed 1 of 6 views. The LEF was equal to the committed
one. The three Liberty models differed in about 190 entries each, and both
SDC views named another register as the input delays' reference pin
(``u_equalizer.final_less[19]`` built, against
``g_lane[2].u_lane.u_metric.best_line[59]`` committed), because the layout
was another one.

3. Passed checks
================

Every other check of the sign-off passed: setup +0.326 ns and hold
+0.041 ns, DRC, LVS, IR drop, power 181.71 mW, and the planted faults (4 of
4). Of the project's own checks, the clock check gave 3.332 ns of insertion
delay and 0.480 ns of skew at ss, scan shift and the reset simulation
passed, and the models were kinder than flat timing by up to 0.410 ns at ss.

4. Outcome
==========

Release 1.0 does not rebuild to a signed-off block on every machine. The
global-route divergence and the antenna repair that did not converge are
taken up in route-6.
