.. ============================================================================
.. trial-1.rst  first synthesis and placement of the full design
.. ============================================================================

=============================
Run trial-1: trial netlist
=============================

1. Purpose
==========

The run takes the full RTL through synthesis, scan replacement, floorplan,
power grid, taps, timing-driven global placement, repair and detailed
placement, to count cells, choose the number of Doppler hypotheses H and see
where the long paths lie. It was made with ``make place THREADS=8`` (one run
at 4 threads for the H = 4 point) on the RTL of commit db8f860 and the flow
of commit 0908c7c.

2. Cell count and the number of hypotheses
==========================================

The requirements ask for about 39,000 placed standard cells and let H lie
between 3 and 5. Table 2.1 gives the counts that were measured. Taps and
endcaps are left out of every count.

.. table:: Table 2.1 Cell counts by H and synthesis script

   === ============================================== ============ ============
   H   Synthesis                                      Synthesized  Placed
   === ============================================== ============ ============
   4   delay-oriented ABC script everywhere           105,551      109,406
   4   default ABC script, flat (count only)          56,586       not placed
   3   default ABC script, flat (count only)          44,441       not placed
   3   default script, delay script on the equalizer  62,353       67,602
   === ============================================== ============ ============

H = 3 comes nearest to 39,000 and was chosen. Even then the count is 73%
over the requirement. One lane takes about 9,050 cells and the equalizer
with its frequency loop 23,600 under the delay script (about 11,000 under the
default script). The count was not cut by removing function.

The delay-oriented script (``dch; map -B 0.9; buffer; upsize; dnsize``)
doubles the cell count for about 20% more area. The default script turns
the equalizer's 28-bit adders back into ripple chains of maj3 cells: before
placement its add-compare-select loop missed the period by 8.5 ns. Only the
equalizer was therefore mapped with the delay script.

3. Timing
=========

Table 3.1 gives the setup slack at ss_100C_1v60 and the hold slack at
ff_n40C_1v95, with 5% derates, 0.35 ns and 0.05 ns of uncertainty and ideal
clocks, from the stage reports.

.. table:: Table 3.1 Slack of the H = 3 run

   ================ ============ ============ ============ ============
   Stage            func WNS     func TNS     hold WNS     shift WNS
   ================ ============ ============ ============ ============
   global place     −2.054 ns    −428.1 ns    +0.169 ns    +6.703 ns
   detailed place   −0.211 ns    −14.66 ns    +0.171 ns    +6.760 ns
   ================ ============ ============ ============ ============

The placed WNS is within 5% of the period (−0.62 ns). The worst paths after
global placement were all in two units::

   u_equalizer.out_metric[38]$_DFF_P_/D    required 11.68  arrival 13.74  slack -2.05
   u_channel_est.raw_real[12]$_DFFE_PP_/D  required 11.48  arrival 13.40  slack -1.92

The first is the add-compare-select loop, the second the estimator's tap
scaling (select, multiply by 25, round). ``repair_timing`` brought the run to
−0.024 ns before legalization (``RSZ-0062``: 4 endpoints left, all
``u_equalizer.out_metric``), and detailed placement moved it to −0.211 ns.
The H = 4 run with the delay script everywhere gave −0.243 ns at 109,406
cells.

The estimator is now also mapped with the delay script (commit 767872c),
which is the next run.

4. Floorplan
============

The core is 2,820.26 x 1,879.52 um at 46.0% starting utilization, with the
macros in two rows of five as the specification's section 9 gives. The
project's floorplan check passed on the floorplan database. It was seen to
fail on a copy with the north metric macro turned to R180::

   check: FAIL orientation  u_metric_buffer.g_macro\[1\].u_sram.u_macro R180, target MX
   check: FAIL gap          -419.52 um west of u_metric_buffer.g_macro\[1\].u_sram.u_macro
   check: FAIL keepout      465 cells within 10.0 um of a macro

The placed picture (trial_place.png) shows the logic packed in the centre
and east of the band at the placement density of 0.55, with the west third
of the band nearly empty. The sample input stage therefore sits far from
the west pins, which the port budgets will show once the tree is built.

5. Not checked
==============

No clock tree, routing, extraction or sign-off timing was run, so overflow,
DRC count, clock insertion, skew, IR drop and hold after the tree are not
known. The scan flops are swapped in but the chains are not stitched.
