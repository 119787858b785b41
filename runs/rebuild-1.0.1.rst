.. ============================================================================
.. rebuild-1.0.1.rst  clean rebuild of release 1.0.1
.. ============================================================================

===============================================
Run rebuild-1.0.1: release 1.0.1 built again
===============================================

Run rebuild-1.0.1 built release 1.0.1 (tag ``v1.0.1``, commit 0052925) as a
new user would, on a machine other than that of route-6 and route-7. Two clean
clones of main were taken at commit ccf0877, whose changes since the tag
touch only the README, the notes and the run records. In each clone build/
was an empty link to a folder outside the checkout. The two builds ran side
by side, one with ``make signoff THREADS=8`` and one with plain ``make
signoff``, which runs at the Makefile's four threads. Both signed off::

   SIGNOFF PASS kottayam_abd: 31 passed; not applicable: frozen, levels, record

The console outputs of the two builds are not kept in the repository, so
this record gives their summary line and the figures below only.

1. Builds
=========

Each build ran the stages from synthesis to the GDS and the views, then the
sign-off and the project's own checks. Table 1.1 gives the two builds.

.. table:: Table 1.1 Builds of rebuild-1.0.1

   ========== ========================== =========== ==========================
   Threads    Command                    Time        Result
   ========== ========================== =========== ==========================
   8          ``make signoff THREADS=8`` 1 h 58 min  SIGNOFF PASS, 31 passed
   4          ``make signoff``           2 h 54 min  SIGNOFF PASS, 31 passed
   ========== ========================== =========== ==========================

Both times were taken with the two builds sharing the machine. The lock
check, which was not applicable in the clones of route-6 and route-7, passed
in both builds, and so did rebuilt (6 of 6 views equal to the committed
ones).

2. Equal layouts
================

``make stage-digests`` was run in both builds, and each list was compared
with runs/route-6-digests.txt. All 33 lines were equal in both: every stage
database as DEF, the netlists, the extractions, the views, the final DEF and
the GDS. The layout of release 1.0.1 therefore does not depend on the
machine or on the thread count of these builds, and route-6's stage reports
(route-6 record, section 5) hold for both.

3. Checks
=========

Every project check of ``make signoff`` passed in both builds with route-6's
figures. Table 3.1 sets them beside those of rebuild-1.0, the clean rebuild
of release 1.0 that did not sign off.

.. table:: Table 3.1 Rebuild of release 1.0 against rebuild of release 1.0.1

   ============================ =============================== ========================== ==========================
   Figure                       rebuild-1.0 (release 1.0)       rebuild-1.0.1, 8 threads   rebuild-1.0.1, 4 threads
   ============================ =============================== ========================== ==========================
   Sign-off                     FAIL, 29 passed                 PASS, 31 passed            PASS, 31 passed
   Failed checks                antenna, rebuilt                none                       none
   Rebuilt views                1 of 6                          6 of 6                     6 of 6
   Worst setup slack at ss      +0.326 ns                       +0.227 ns                  +0.227 ns
   Clock insertion delay at ss  3.332 ns                        3.189 ns                   3.189 ns
   Clock skew at ss             0.480 ns                        0.508 ns                   0.508 ns
   Scan shift                   passed                          8 chains, passed           8 chains, passed
   Reset simulation             passed                          passed                     passed
   Timing models against flat   up to 0.410 ns kinder           within 20 ps, passed       within 20 ps, passed
   Stage digests                cell counts compared only       33 of 33 equal to route-6  33 of 33 equal to route-6
   Time of the build            1 h 50 min at 8 threads         1 h 58 min                 2 h 54 min
   ============================ =============================== ========================== ==========================

The floorplan and scan targets and the SRAM budgets passed as well.

4. Outcome
==========

Release 1.0.1 rebuilds from a clean clone to a signed-off block on another
machine, at eight threads and at four, and gives route-6's layout byte for
byte. The flow therefore repeats on another machine and at another thread
count, which route-6 and route-7, built side by side at eight threads on one
machine, could not show.

5. Not checked
==============

Only eight and four threads were built. The two builds ran side by side, so
their times are not those of a build alone. DRC density was not checked,
the SRAMs are black boxes to DRC and LVS, and the paths through the SRAMs,
the power and the IR drop rest on the macro's typical view and on 12 mW for
each SRAM, so they are estimates, as in route-6.
