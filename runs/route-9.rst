.. ============================================================================
.. route-9.rst  release 1.1 build and sign-off
.. ============================================================================

===========================================
Run route-9: release 1.1
===========================================

Run route-9 built main from a clean clone with build/ an empty link to a
folder outside the checkout, with plain ``make signoff`` at the Makefile's
eight threads, starting at commit 0af11f6. Run route-10 built the same
commits beside it from a second clean clone with ``make signoff THREADS=4``.
Both ECO stages stopped at the same place (section 2). The ECO was mended
twice (f74f428, 97619d4), both clones were moved to 97619d4, which changes
only the ECO stage, and ``make signoff`` ran again in each, keeping every
stage before the ECO. Route-9's views were then committed (c72d9db), both
clones were moved there, and the sign-off ran in each, keeping every stage.
``make stage-digests`` gave the same 35 lines in both builds
(route-9-digests.txt), 5_4_eco.odb of the resumed ECO included, so the
flow repeats at eight and at four threads with the ECO's new session in
it.

1. Changes since route-8
========================

* The clk_ring register banks are on hold multiplexers again
  (flow/stages/gates.tcl, 7c6cf44), so the ring's tree builder buffers all
  286 ring flops. Synthesis reported ``3 clk_ring gates taken out, 282
  flops back on hold multiplexers``.
* The stages that repair hold take the scan inputs' minimum input delay
  0.15 ns earlier than the specification's budget, against the same
  reference register (0af11f6). On route-8's final database this took the
  functional hold slack from scan_in[4] from +0.05 to -0.15 ns, which the
  repair then mends. Shift mode's budget counts from a register nearest
  the mean with every clock gate open, about 0.1 ns from functional mode's,
  and the flow repairs hold in functional mode only.
* The ECO takes a detailed route that stops on DRT-1231 up in a new
  session (section 2).

2. The ECO stop
===============

The ECO's first detailed route stopped at 70% of its first pass with::

   [ERROR DRT-1231] Pin u_ring.segment\[155\]$_DFFE_PN0P_/RESET_B does not have access point

The pin's net, the ring's reset net10439, was not among the 2,943 nets
that the ECO had unrouted, and none of its 32 cells had moved or changed,
so the router had ripped it up beside a change and found no access point
for it. The ECO then unrouted that net and routed again in the same
session, as it was written to do. That route ran its 64 passes and ended
with 4,951 violations, 4,101 of them shorts spread over the whole core,
which is the count that the first route had reached when it stopped. The
stopped route had already written the wires of the regions it finished,
and later routes did not clear them. Runs C and D had stopped the same way
on ``u_search_ctrl.control_line\[17\]$_DFF_PN0_/RESET_B`` and ended with
3,009 violations, which were not looked into then. Route-8 never reached
the retry.

A first mend (f74f428) resumed in a new session from the stopped session's
database, and its route started at 26,822 violations and fell as slowly,
so it was stopped. Since 97619d4 every ECO route starts from a saved copy
of its database (5_4_eco.odb). When the route stops on DRT-1231 the session
exits with code 3, and the stage runs the ECO script again with
ECO_RESUME set, which takes every signal and clock wire off the saved copy
and routes the block whole along its guides, as the route stage does. On
route-9 the whole route unrouted 51,068 nets and went from 26,116
violations after its first pass to none after its tenth, as the route
stage's had gone from 25,918. The antenna rounds then found 49, 3, 1 and
no gate pins over the rule. Re-routing everything costs about 30 minutes
more than an incremental route, and it takes place only after a stop.

3. Sign-off
===========

The sign-off did not pass. Its verdict was::

   SIGNOFF FAIL kottayam_abd (not signed off): 27 passed; failed: slack, electrical; open: clocks; not applicable: lock, frozen, levels, record

The console output is route-9-signoff.txt in this folder. Slack and
electrical failed only because their pending rows, written for route-8's
clk_ring gates, had nothing left failing under them. With the ring on
hold multiplexers every slew, load and pulse width item passed, and the
clk_ring port skew was within its limit. The scan input budget took the
shift hold at ff to +0.027 ns, against -0.011 ns on route-8.

Clocks is open on one item, clock pin slew at tt in both modes:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 188.65 ps (at most 150), g_lane[1].u_lane.u_metric.result_valid$_DFF_PN0_/CLK; 53 of 9082 pins over

Every one of the 53 pins is driven by one of 16 sdlclkp_1 gate clones.
Table 3.1 sets the sign-off's worst tt slew at the sinks of each
sdlclkp_1 clone against the load that the tree stage estimated for it
(1.8 fF a sink and 0.17 fF a micron of span). The 13 fF limit came from
delay at ss alone, and sdlclkp_1's output slew at tt is 0.10 ns at 8.8 fF
and 0.23 ns at 22.9 fF. The SRAM port clones have one sink, a macro clock
pin, that the estimate takes as 1.8 fF. Route-8 had the same misses
(169.7 ps at tt), hidden behind its ring failure.

.. table:: Table 3.1 sdlclkp_1 clones by estimated load, route-9

   ================== ======= ============= ============= ===========
   Estimated load     Clones  Worst (ns)    Mean (ns)     Over 150 ps
   ================== ======= ============= ============= ===========
   up to 5 fF         305     0.154         0.060         1
   5 to 7 fF          74      0.115         0.081         0
   7 to 9 fF          83      0.125         0.097         0
   9 to 11 fF         88      0.131         0.114         0
   11 to 13 fF        166     0.189         0.133         15
   ================== ======= ============= ============= ===========

The one miss below 5 fF is the write-port clone of sample macro 6; the
twenty SRAM port clones gave 0.126 to 0.154 ns. Since 251671b the tree
takes sdlclkp_1 only up to 9 fF and never for a clone with a macro sink.
On route-9's placed database the tree stage then made 443 sdlclkp_1
clones in place of 717, about 1,000 um2 more, with the latest leaf mean
unchanged at 3.503 ns. Trial N built 251671b from route-9's placed
database through detailed routing and fill, and was stopped in its ECO by
the end of the session. On its filled database, extracted at tt with the
kit's rules and timed in mode func by a short OpenSTA script (not the
sign-off), no clock pin is over 150 ps (worst 0.126 ns). The same script
on route-9's filled database finds 47 pins over (worst 0.181 ns), against
the sign-off's 53 on the final layout. Trial N was not signed off.

The other 27 checks passed, among them bench (16 of 16), equiv, rtl,
gatesim (24 of 24), lvs (10 of 10), drc, antenna, routing, placement,
power, ir and faults (5 of 5). The own checks of ``make signoff`` all
passed:

.. table:: Table 3.2 Project checks on route-9

   ========================== ================================================ ========
   Check                      Result                                           Verdict
   ========================== ================================================ ========
   floorplan and scan targets 46.03% at the start, every target                pass
   clock, ss                  insertion 3.443 ns, skew 0.525 ns (8,816 sinks)  pass
   SRAM budgets, func, shift  every port group                                 pass
   scan_en settling           clk held low 14.956 ns after a change (20 ns)    pass
   spare cells                56 groups, 504 cells, 4,134 um2                  pass
   scan shift simulation      8 chains, 9,082 flops                            pass
   four-state reset           4,525 edges, none unknown                        pass
   views, ss, tt and ff       within 20 ps of flat timing                      pass
   ========================== ================================================ ========

The insertion delay is 57 ps under its limit. Routing left the leaves
from 2.678 to 3.436 ns at ss (skew 0.758 ns), and the ECO put delay
buffers at 100 early leaves, against 22 on route-8.

4. Area and power
=================

Table 4.1 compares the sign-off figures with route-6's and route-8's.
Function area is the sign-off's cell area less the 4,134 um2 of spare
cells, and logic and clock power is the sign-off's power less the 120 mW
taken for the SRAMs. The stage tables of route-9 (route-9-tables.rst,
scripts/stage_tables.py) give the cells added at each stage by class.

.. table:: Table 4.1 Area and power against release 1.0.1

   ============================== ============ ============ ============ ============ ========
   Quantity                       route-6      route-8      route-9      Target       Verdict
   ============================== ============ ============ ============ ============ ========
   cell area, um2                 646,053      607,964      611,146
   function cell area, um2        646,053      603,830      607,012      581,445      missed
   area added after scan, um2     109,933      106,591      106,654
   power, mW                      181.6        146.5        147.6
   logic and clock power, mW      61.6         26.5         27.6         55.4         met
   macro power, mW                151.26       120.40       120.40
   die, um2                       5,405,881    5,329,700    5,336,524
   cells, final                   65,951       55,438       55,879
   ============================== ============ ============ ============ ============ ========

The 282 ring flops back on hold multiplexers and the larger ECO took
3,182 um2 more than route-8. The clock network drew 19.97 mW, registers
5.12 mW and combinational logic 2.11 mW. The area target stays missed
(pending list): the 1,938 gate clones hold about 41,000 um2.

5. Pictures
===========

The placement by unit (scripts/unit_map.py on the placed database) is
route-9_place.png, and the routed layout (scripts/layout_png.py on the
final GDS) is route-9.png.

.. image:: route-9_place.png

.. image:: route-9.png

6. Open
=======

* The clock pin slew fix (251671b) was routed by trial N and timed there
  by an own script only; it is not signed off.
* The insertion delay is 3.443 ns against 3.5 ns at ss.
* The ECO's whole reroute after DRT-1231 was seen on this layout only.
  Why the router lost the access point of a pin whose net and cells were
  unchanged was not found.
* No release run was made, since the sign-off did not pass.
* The scan_en tree is still a chain from repair_design (14.956 ns of
  settling at ss), and no capture cycle is simulated.
