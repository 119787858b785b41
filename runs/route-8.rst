.. ============================================================================
.. route-8.rst  release 1.1 build and sign-off
.. ============================================================================

===========================================
Run route-8: release 1.1
===========================================

Run route-8 built main from a clean clone with build/ an empty link to a
folder outside the checkout, at the Makefile's eight threads. It started
``make views`` at commit c63106f. Its ECO stopped after routing (section
2), the clone was moved to 48b2bfb, which changes only the ECO stage, and
``make views`` ran again, keeping every stage before the ECO. The views
were committed (d6667df), the clone was moved there, and ``make signoff``
ran, keeping every stage. A second clean build of 48b2bfb (run I) was
started beside it and stopped in global placement once the sign-off had
failed, so no second build was compared.

1. Changes since release 1.0.1
==============================

The trials that led to the changes are in the gate trials record (runs
gate-1, gate-2, E, X, aT, zE and zE2). Route-8 carries:

* the register bank clock gates from synthesis and the SRAM port clock
  gates with one trailing edge;
* 56 spare-cell groups and the outline at 46% with them;
* a buf_8 at the sink of every one-sink net that global route's antenna
  repair gave ten diodes or more, in place of those diodes;
* ``sdlclkp_1`` for gate clones of 13 fF or less.

2. Two stops on the way
=======================

A first build of 1ef78e1 (run F) stopped in detailed routing, in the
router's own antenna repair, with a segmentation fault in
``RepairAntennas::setDiodeLoc``. The repair names a new diode
``ANTENNA_<n>`` from the first free index on and does not check the names
after it. The antenna buffers had taken 6,141 diodes out of global route's
numbering, so the first free index was 1 while 1,100 names above it were
taken, and ``dbInst::create`` returned no instance for the first name that
already existed. Global route now numbers its remaining diodes from 1
(c63106f), and the route stage repaired 43 nets with 59 diodes and ended
with three for the ECO.

The ECO then stopped on both F and route-8. Routing left the core clock's
leaves from 2.669 to 3.277 ns at ss (skew 0.608 ns), so the ECO put delay
buffers at 22 early leaves and moved their extraction in the SPEF. The
SPEF escapes the dots of a hierarchical name such as
``u_sample_buffer\.g_macro\[4\]\.u_sram\.u_read_clock_gate_clone_0``,
which the database keeps bare, so the leaf was not found. Release 1.0.1's
leaves had plain names, and route-6 needed no delay buffer. The ECO's
skew balance also read only leaf buffers and clones named
``_clock_gate_clone_``, so the bank gate clones were left out of its
earliest and latest leaves. Both are mended in 48b2bfb.

3. Sign-off
===========

The sign-off did not pass. Its verdict was::

   SIGNOFF FAIL kottayam_abd (not signed off): 26 passed; failed: slack, clocks, electrical, faults; not applicable: lock, frozen, levels, record

The console output is route-8-signoff.txt in this folder. Every failure
but one has one cause. The bank gates of clk_ring (``u_ring.c85``,
``u_ring.c88`` and a third) each drive their flops directly. The ring's
tree builder (TritonCTS) takes the three gates and four free flops as the
sinks of the trunk net and builds nothing behind a gate, so a gate output
carries up to 670 fF against a limit of 99 fF at ss.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 285 pins over; worst u_ring.configuration[123]$_DFFE_PN1P_/CLK 9.972 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_ring.c88/GCLK 669.9 fF (at most 98.89)
   fail pulse_width/shift/ss_100C_1v60: -0.084462 ns (at least 0), u_ring.configuration[123]$_DFFE_PN1P_/CLK
   fail port_skew/func/ss_100C_1v60/clk_ring: 6.0746 ns (at most 3), u_ring.load_toggle$_DFF_PN0_/CLK at 1.553, mean 7.627
   fail hold/shift/ff_n40C_1v95: -0.010536 ns (at least 0), scan_in[4] to g_lane[2].u_lane.u_metric.best_line[64]$_DFFE_PP_/SCD

These give electrical (7 of 19), the pulse width item of slack, and the
clock pin slew and clk_ring port skew items of clocks (9 of 16). The
specification said that the tree builder buffers behind each ring gate,
and no run before route-8 measured it: the gate trials stopped at global
route, whose stage reports hold no slew check. The remaining slack item is
a shift-mode hold miss of 0.011 ns at ff on three paths from scan_in[4],
which the flow's hold repair does not see because it times the functional
SDC. The faults check failed because the planted fault moved_clock_sink
runs the project's clock check, which stopped on the tied clocks of the
spare flops. That script is mended in 7f05775, and ``signoff run --only
faults`` on route-8's build then passed 5 of 5 (route-8-faults.txt in this folder).

The other 26 checks passed, among them bench (16 of 16), equiv, rtl,
gatesim (24 of 24), lvs (10 of 10), drc, antenna, routing, placement,
power and ir, with the spares in. The own checks of ``make signoff`` gave:

.. table:: Table 3.1 Project checks on route-8

   ========================== ================================================ ========
   Check                      Result                                           Verdict
   ========================== ================================================ ========
   floorplan and scan targets 46.06% at the start, every target                pass
   clock, ss                  insertion 3.251 ns, skew 0.492 ns (8,816 sinks)  pass
   clock, tt and ff           1.820 / 0.273 ns and 1.202 / 0.177 ns            no limit
   SRAM budgets, func, shift  every port group                                 pass
   scan_en settling           clk held low 14.452 ns after a change (20 ns)    pass
   spare cells                56 groups, 504 cells, 4,134 um2                  pass
   scan shift simulation      8 chains, 9,082 flops                            pass
   four-state reset           4,525 edges, none unknown                        pass
   views, ss and tt           within 20 ps of flat timing                      pass
   views, ff                  ring_out hold margin -0.028 ns, scan_in[4]       fail
                              hold margin -0.000 ns
   ========================== ================================================ ========

The clock and SRAM budget rows come from the mended scripts of 7f05775 run
on route-8's final database; in the ``make signoff`` run itself both
scripts stopped (STA-2200 on the spare flops, and dout0's load-less
``_NC`` nets read as unconstrained outputs). The views failures at ff are
the ring's clock and scan_in[4]'s hold again.

4. Area and power
=================

Table 4.1 compares the sign-off figures with route-6's. Function area is
the sign-off's cell area less the 4,134 um2 of spare cells, and logic and
clock power is the sign-off's power less the 120 mW taken for the SRAMs.

.. table:: Table 4.1 Area and power against release 1.0.1

   ============================== ============ ============ ============ ========
   Quantity                       route-6      route-8      Target       Verdict
   ============================== ============ ============ ============ ========
   cell area, um2                 646,053      607,964
   function cell area, um2        646,053      603,830      581,445      missed
   area added after scan, um2     109,933      106,591
   power, mW                      181.6        146.5
   logic and clock power, mW      61.6         26.5         55.4         met
   macro power, mW                151.26       120.40
   die, um2                       5,405,881    5,329,700
   cells, final                   65,951       55,438
   ============================== ============ ============ ============ ========

The SRAM port gates took the macros from 151.26 to 120.40 mW on the same
workload, so the SRAM views' clock-pin energy fell from 31.26 to 0.40 mW.
The clock network drew 18.99 mW, registers 4.99 mW and combinational
logic 2.12 mW. Route-8's clk_ring gates drive their flops through no tree,
so the clock figure will change a little once the ring has one.

The area target is missed by 22,385 um2 (3.9%) after four attempts
(gate trials record): the bank and SRAM port gates, a wire limit on long
nets (rejected, about 5,000 um2 more), global placement without its repair
buffers (stopped, placement repair did not converge), and the antenna
buffers with small clones (14,510 um2 less at global route). The gate
clones limit it: 1,911 clones hold about 40,500 um2 against route-6's
1,184, because the flops of one enable lie among those of other enables.
The stage tables of route-8 (route-8-tables.rst) give the classes.

5. Pictures
===========

The placement by unit (scripts/unit_map.py on the placed database) is
route-8_place.png, and the routed layout (scripts/layout_png.py on the
final GDS) is route-8.png.

.. image:: route-8_place.png

.. image:: route-8.png

6. Open
=======

* The clk_ring bank gates are taken out again on main after route-8:
  flow/stages/gates.tcl puts their 282 flops back on clk_ring with a hold
  multiplexer each (``yosys clockgate`` took no cell selection to leave
  the ring out; a trial with ``* c:u_ring.* %d`` still made 119 gates).
  Trial K took this to the clock tree stage only. The ring's tree builder
  then made 41 buffers, the worst ring clock pin slew was 0.131 ns on
  placement estimates, sign-off structure and equiv passed on its clock
  tree database, and the area there was 597,456 um2 against route-8's
  594,424. It was not routed or signed off.
* The shift-mode hold miss at scan_in[4] needs hold repair against the
  shift SDC, which the flow does not do.
* No second clean build of the final commit was compared.
* The scan_en tree is a chain of about 14 buffers from repair_design, so
  clk must stay low 14.452 ns after a scan_en change at ss. A balanced
  tree would take a few ns.
