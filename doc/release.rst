.. ============================================================================
.. release.rst  release notes of kottayam_abd 1.0
.. ============================================================================

==============================
Kottayam-ABD release 1.0
==============================

1. Release
==========

Release 1.0 of ``kottayam_abd``, the extended-range access burst detector,
is the annotated tag ``v1.0``. It holds the block on sky130hd at 81.25 MHz
with ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, as built and signed
off by run route-5. Route-5 ran ``make views`` and ``make signoff`` from a
clean checkout with build/ an empty link, on design inputs equal to the
tag's (commit 75205aa for the sign-off). Its sign-off ended::

   SIGNOFF PASS kottayam_abd: 31 passed; not applicable: frozen, levels, record

and the release run on the same build, ``signoff run
signoff/kottayam_abd.toml --release``, ended::

   SIGNOFF PASS kottayam_abd: 32 passed; not applicable: frozen, levels

The project's own checks passed in the same ``make signoff``: floorplan
and scan targets, the core clock at ss (3.334 ns insertion, 0.460 ns skew),
scan shift through all 8 chains, the four-state reset simulation, and the
views against the placed pins and the port budgets.

2. Contents
===========

Table 2.1 gives the hand-off views and where they come from. The integration
notes, section 8, describe each view and its corners.

.. table:: Table 2.1 Views of the release

   ============================== ============================= ===================
   File                           Made by                       In the repository
   ============================== ============================= ===================
   ``6_final.gds``                ``make gds``                  no
   ``kottayam_abd.v``,            ``make views``                no
   ``kottayam_abd.pg.v``
   ``kottayam_abd.ss.spef``,      ``make views``                no
   ``.tt.spef``, ``.ff.spef``
   ``kottayam_abd.lef``           ``make views``                views/
   ``kottayam_abd.ss.lib``,       ``make views``                views/
   ``.tt.lib``, ``.ff.lib``
   ``kottayam_abd.func.sdc``,     ``make views``                views/
   ``.shift.sdc``
   ============================== ============================= ===================

The sign-off compares every committed view with the one just built.

3. Files of the release build
=============================

Table 3.1 gives the size and SHA-256 of each file from route-5's build. The
GDS is written without timestamps, so a rebuild of the same layout gives
the same file. The SPEF files carry the time of their extraction in their
header, so their checksums identify route-5's files only.

.. include:: ../runs/release-manifest.rst

4. Rebuilding
=============

A clean checkout of ``v1.0`` with build/ a link to an empty folder outside
the checkout rebuilds every file with ``make signoff THREADS=8``. Route-5
took about 2 h 19 min of runs at eight threads: a minute to the floorplan,
1 h 31 min from global placement to the views, and 47 min for the GDS, the
sign-off and the project's own checks. The release run took another 41 min
at six threads.

5. Limits of the release
========================

* Paths through the SRAMs, the power and the IR drop rest on the macro's
  typical-only timing view and on 12 mW for each SRAM, so they are
  estimates.
* DRC did not check density, and the SRAMs are black boxes to DRC and LVS.
* The timing models are kinder than flat timing at the inputs, by up to
  0.404 ns at ss (integration notes, section 2.3).
* The block has 66,445 cells, against the plan's 39,000 (specification,
  section 5).
