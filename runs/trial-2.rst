.. ============================================================================
.. trial-2.rst  estimator mapped with the delay script
.. ============================================================================

=====================================
Run trial-2: estimator on delay script
=====================================

1. Cause and change
===================

After global placement in trial-1 the second group of failing endpoints was
the estimator's tap scaling (``u_channel_est.raw_real``, −1.92 ns). Its path
runs from the tap index register through a 5:1 select, the multiply by 25,
the rounding and the rotation into one register, and the default ABC script
builds its adders as ripple chains. The estimator was therefore mapped with
the delay-oriented script, as the equalizer is (commit 767872c). The run was
``make place THREADS=4`` on the flow of commit 767872c; the CI check of
commit 815e7f4 repeated its global placement at 8 threads with the same
figures.

2. Result
=========

Table 2.1 compares the two runs. Cells exclude taps and endcaps.

.. table:: Table 2.1 trial-1 against trial-2

   ================================ ============== ==============
   Figure                           trial-1        trial-2
   ================================ ============== ==============
   synthesized cells                62,353         64,261
   core (um)                        2,820.26 x     2,823.94 x
                                    1,879.52       1,879.52
   global place WNS / TNS (ns)      −2.054 / −428  −1.496 / −199
   placed cells                     67,602         68,894
   placed WNS / TNS (ns)            −0.211 / −14.7 −0.332 / −13.6
   hold WNS at ff (ns)              +0.171         +0.170
   shift WNS (ns)                   +6.760         +6.439
   ================================ ============== ==============

The change halved the global-placement TNS, but after repair and
legalization the result is the same within noise. ``repair_timing`` left 9
endpoints, the worst in the frequency loop::

   final | 1 | 681 | 55 | 9 | 108 | +0.1% | -0.098 | -79.6 | -0.3 | 9 | u_equalizer.u_freq_loop.phase_error\[18\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Both runs are within 5% of the period (−0.62 ns) at ss with ideal clocks.
The remaining paths are in the equalizer and its frequency loop, and the
next gains there are RTL changes, for example a pipeline register after the
shared multiply-add of the frequency loop.

3. Not checked
==============

As in trial-1: no clock tree, routing or extraction, so the slack above
uses ideal clocks and placement parasitics only.
