.. ============================================================================
.. release.rst  release notes of kottayam_abd
.. ============================================================================

==============================
Kottayam-ABD release notes
==============================

1. Releases
===========

Each release is an annotated tag on main. A checkout can come without tags,
so Table 1.1 also names the commit of each tag and the commit whose design
inputs the release builds from.

.. table:: Table 1.1 Releases

   ========= ======== ============== ============== =====================================
   Release   Tag      Tagged commit  Design inputs  Status
   ========= ======== ============== ============== =====================================
   1.0.1     v1.0.1   0052925        a999ba0        signed off by runs route-6 and route-7
   1.0       v1.0     9985cfb        0bee4de        signed off by route-5; a clean rebuild
                                                    on another machine failed (rebuild-1.0)
   ========= ======== ============== ============== =====================================

Main carries the changes toward release 1.1 and a mend of the ring reset's
effect on the core's configuration copy. Run route-13 built main at commit
1c4f205, its views are committed (83e3cc7), and its sign-off passed at that
commit. Main is not a release: release 1.1 is not cut, because its
function cell area target is missed (signoff/pending) and no release run
was made.

The commits after a999ba0 up to the tag change only the committed views,
the views stage and its check, the pending list and the records, none of
which a stage before the views reads. The records and these notes follow
the tag. The function of 1.0.1 is that of 1.0: the RTL, the testbench and
its test vectors are unchanged.

2. Release 1.0.1
================

Release 1.0.1 makes a clean rebuild give one layout and sign it off, and
corrects the hand-off views.

2.1 Changes
-----------

* Synthesis repeats. ``splitnets`` added its bit wires in an order that
  differed from run to run, and ABC and the cell names followed that order,
  so two builds of one commit placed different netlists (run route-6,
  section 1). The design is now sorted after each pass that adds objects.
* The Kogge-Stone adders of the trellis compare are mapped gate for gate
  from their structure. ABC's default script had rebuilt them for area into
  a 7.25 ns chain at ss, which release 1.0 met only on the order that its
  run happened to give.
* Antenna. After the ECO's reroute, each gate pin over the rule gets as many
  diodes beside it as its ratio needs, its net is routed again, and the
  stage fails when a pin is still over the rule after five rounds. Release
  1.0's rebuild ended with two nets over the rule, each with a diode
  elsewhere on the net. Route-6's rounds went from 33 pins to 4 to none.
* SRAM timing. The macros' delays and checks take the ratio of the kit's
  cell delays between corners measured on the block (late 1.79, early 0.66)
  in place of 10% (specification, section 7). The integration notes give
  each macro port's budget at ss.
* Timing models. Their setup and hold constraints now carry the block's
  derates, which write_timing_model had set aside, and they take the edge
  of the chip's drivers at the pins, with the drivers' delay taken out.
  Release 1.0's models were kinder than flat timing by up to 0.404 ns,
  route-6's are kinder by at most 5 ps. ``make views-check`` fails a model
  that is kinder by more than 20 ps.
* The ECO keeps the extraction of the clock nets that its delay buffers
  split, and SPEF files carry no date.
* A testbench drives the equalizer at its path metric bound, in CI.

2.2 Sign-off
------------

Runs route-6 and route-7 built the release side by side from clean clones.
Their sign-offs at commit 0052925 ended::

   SIGNOFF PASS kottayam_abd: 30 passed; not applicable: lock, frozen, levels, record

and the release run on route-7's build ended ``SIGNOFF PASS kottayam_abd: 31 passed; not applicable: lock, frozen, levels``. Every
project check passed in both builds. A first sign-off of the same layout,
with the views of commit 4b2ba46, failed faults, because the timing model
check missed by 9 ps at ss on sample_data[32] hold. The views stage was
corrected (commit 72ae3b9), only the views were written again, and the
sign-off ran again on the same stage databases.

2.3 Files of the release build
------------------------------

Table 2.1 gives the size and SHA-256 of each rebuilt file of route-7. Route-6
gave the same files, byte for byte (run route-6, section 5). The SPEF files
carry no date, so a rebuild of the same layout gives the same files.

.. include:: ../runs/release-manifest-1.0.1.rst

2.4 Rebuilding
--------------

A clean checkout of ``v1.0.1`` (commit 0052925) with build/ a link to an
empty folder outside the checkout rebuilds every file with ``make views``
and ``make signoff THREADS=8``. The placer, the router and repair run
threaded, at four threads when ``THREADS`` was not given (the Makefile's
default up to release 1.0.1; it is eight on main). Route-7 took 1 h 55 min to the views, 7 min to write
the corrected views again, and about 55 min, with three sign-off runs side by side, for the sign-off and the
project's own checks.

Run rebuild-1.0.1 rebuilt the release on another machine from two clean
clones of main at commit ccf0877, whose changes since the tag touch only the
records and these notes. One clone ran ``make signoff THREADS=8`` and the
other plain ``make signoff``, at the Makefile's four threads, side by side.
Both ended::

   SIGNOFF PASS kottayam_abd: 31 passed; not applicable: frozen, levels, record

Lock and rebuilt (6 of 6) passed, every project check passed with
route-6's figures, and ``make stage-digests`` gave route-6's 33 lines in
both. The eight-thread build took 1 h 58 min and the four-thread build
2 h 54 min. The layout of 1.0.1 therefore repeats on another machine and at
another thread count.

3. Release 1.0
==============

Release 1.0 is the tag ``v1.0`` on commit 9985cfb, whose design inputs are
those of commit 0bee4de. Run route-5 rebuilt it from a clean checkout and
its sign-off ended ``SIGNOFF PASS kottayam_abd: 31 passed``, and the release
run passed as well. A later clean rebuild of the tag on another machine
(run rebuild-1.0) did not sign off::

   SIGNOFF FAIL kottayam_abd (not signed off): 29 passed; failed: antenna, rebuilt; not applicable: frozen, levels, record

Its synthesis gave another netlist, so its layout differed from route-5's,
its ECO left two nets over the antenna rule, and its views differed from
the committed ones. Release 1.0 therefore does not rebuild to a signed-off
block on every machine.

4. Limits of the releases
=========================

* Paths through the SRAMs, the power and the IR drop rest on the macro's
  typical-only timing view, scaled by the block's corner ratio, and on
  12 mW for each SRAM, so they are estimates.
* DRC did not check density, and the SRAMs are black boxes to DRC and LVS.
* Release 1.0.1 was built on two machines, at eight threads on the first
  and at eight and four on the second, and gave one layout (run
  rebuild-1.0.1). Other thread counts were not built.
* The block has 65,951 cells (route-6), against the plan's 39,000
  (specification, section 5).
