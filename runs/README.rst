.. ============================================================================
.. README.rst  runs table of kottayam_abd
.. ============================================================================

=====================
Kottayam-ABD runs
=====================

1. Runs table
=============

Each row is one run of the flow on the committed RTL and scripts, named in
the records below. WNS and TNS are setup slack at ss_100C_1v60 in mode func
from the stage's own report, hold is the worst hold slack at ff_n40C_1v95,
and area is the standard-cell area without taps, decaps and fill, with
the spare cells from gate-2 on (4,134 um2). Slack is
estimated from placement up to the clock tree, from global routes at global
route and extracted after routing, with the platform's rules up to route-3
and the kit's rules by corner from route-4. The sign-off
figures of route-2, extracted with the kit's rules, are in its record.
Route-7 and both builds of rebuild-1.0.1 gave route-6's final database byte
for byte, route-10 gave route-9's, route-12 gave route-11's and route-14
gave route-13's, so their rows repeat those final figures.

.. table:: Table 1.1 Runs

   ============= ============= =========== ========== ========= ========= ======== ========== ============
   Run           Stage         Cells       WNS (ns)   TNS (ns)  Hold (ns) Overflow DRC count  Area (um2)
   ============= ============= =========== ========== ========= ========= ======== ========== ============
   trial-1       global place  66,658      -2.054     -428.1    0.169     n/a      n/a        568,259
   trial-1       placed        67,602      -0.211     -14.66    0.171     n/a      n/a        580,488
   trial-2       global place  68,037      -1.496     -199.0    0.145     n/a      n/a        571,957
   trial-2       placed        68,894      -0.332     -13.60    0.170     n/a      n/a        582,268
   route-1       placed        68,905      -0.345     -26.09    0.170     n/a      n/a        581,863
   route-1       clock tree    69,342      -0.355     -33.42    0.051     n/a      n/a        593,432
   route-2       placed        68,975      -0.347     -26.49    0.170     n/a      n/a        584,158
   route-2       clock tree    69,818      -0.451     -40.92    0.052     n/a      n/a        598,554
   route-2       global route  74,210      -1.115     -215.9    0.052     0        n/a        618,914
   route-2       final         74,672      -0.389     -15.67    0.051     0        0          620,070
   route-3       global place  54,683      -0.329     -1.402    0.121     n/a      n/a        564,805
   route-3       placed        55,757      -0.098     -0.253    0.155     n/a      n/a        575,383
   route-3       clock tree    58,303      0.049      0.000     0.055     n/a      n/a        619,578
   route-3       global route  66,116      0.014      0.000     0.054     0        n/a        639,178
   route-3       final         66,580      0.243      0.000     0.041     0        0          644,020
   route-4       placed        55,757      -0.098     -0.253    0.155     n/a      n/a        575,383
   route-4       clock tree    57,904      0.057      0.000     0.056     n/a      n/a        617,671
   route-4       global route  65,551      -0.009     -0.009    0.054     0        n/a        636,850
   route-4       final         66,255      0.261      0.000     0.034     0        0          643,158
   route-5       placed        55,757      -0.098     -0.253    0.155     n/a      n/a        575,383
   route-5       clock tree    57,904      0.057      0.000     0.056     n/a      n/a        617,671
   route-5       global route  65,843      -0.009     -0.009    0.054     0        n/a        637,580
   route-5       final         66,445      0.256      0.000     0.040     0        0          643,567
   trial-3a      global place  54,754      -3.889     -186.5    0.127     n/a      n/a        566,073
   trial-3a      placed        55,826      -0.451     -10.67    0.159     n/a      n/a        577,312
   trial-3a      clock tree    57,922      -0.624     -20.55    0.054     n/a      n/a        619,360
   trial-3a      global route  65,113      -0.319     -5.573    0.065     0        n/a        637,630
   route-6       global place  55,277      -1.602     -11.65    0.138     n/a      n/a        569,145
   route-6       placed        56,333      -0.135     -0.675    0.165     n/a      n/a        579,593
   route-6       clock tree    58,391      0.043      0.000     0.053     n/a      n/a        621,352
   route-6       global route  65,429      -0.049     -0.049    0.036     0        n/a        639,010
   route-6       final         65,951      0.227      0.000     0.042     0        0          646,053
   route-7       final         65,951      0.227      0.000     0.042     0        0          646,053
   rebuild-1.0.1 final         65,951      0.227      0.000     0.042     0        0          646,053
   gate-1        placed        50,393      -0.080     -0.394    0.099     n/a      n/a        535,851
   gate-1        clock tree    53,331      0.028      0.000     0.053     n/a      n/a        593,741
   gate-1        global route  59,611      -0.076     -0.083    0.055     n/a      n/a        609,540
   gate-2        placed        51,820      -0.103     -0.415    0.090     n/a      n/a        556,410
   gate-2        clock tree    54,664      0.056      0.000     0.050     n/a      n/a        613,423
   gate-2        global route  56,945      -0.016     -0.016    0.050     n/a      n/a        619,215
   E             global place  49,359      -0.800     -7.119    0.046     n/a      n/a        526,017
   E             placed        50,926      -0.035     -0.082    0.083     n/a      n/a        540,486
   E             clock tree    53,734      0.045      0.000     0.053     n/a      n/a        597,173
   E             global route  60,959      0.004      0.000     0.051     n/a      n/a        615,334
   X             global place  45,392      -125.2     -174,886  0.010     n/a      n/a        497,547
   aT            global route  54,708      -0.076     -0.130    0.055     n/a      n/a        599,798
   zE            clock tree    53,724      0.021      0.000     0.051     n/a      n/a        591,971
   zE            global route  55,071      0.010      0.000     0.049     n/a      n/a        598,319
   zE2           clock tree    53,708      0.046      0.000     0.052     n/a      n/a        594,424
   zE2           global route  55,048      0.026      0.000     0.053     n/a      n/a        600,824
   route-8       global place  49,359      -0.800     -7.119    0.046     n/a      n/a        526,017
   route-8       placed        50,926      -0.035     -0.082    0.083     n/a      n/a        540,486
   route-8       clock tree    53,708      0.046      0.000     0.052     n/a      n/a        594,424
   route-8       global route  55,048      0.026      0.000     0.053     0        n/a        600,824
   route-8       final         55,438      0.223      0.000     0.052     0        0          607,964
   K             placed        51,087      -0.131     -0.270    0.096     n/a      n/a        542,801
   K             clock tree    53,893      0.052      0.000     0.051     n/a      n/a        597,456
   route-9       global place  49,527      -1.433     -11.41    0.067     n/a      n/a        528,428
   route-9       placed        51,087      -0.131     -0.270    0.096     n/a      n/a        542,801
   route-9       clock tree    53,898      0.052      0.000     0.051     n/a      n/a        597,506
   route-9       global route  55,353      0.002      0.000     0.051     0        n/a        604,028
   route-9       final         55,879      0.110      0.000     0.028     0        0          611,146
   route-10      final         55,879      0.110      0.000     0.028     0        0          611,146
   route-11      global place  49,650      -0.883     -6.576    0.069     n/a      n/a        531,789
   route-11      placed        51,208      -0.109     -0.252    0.098     n/a      n/a        546,114
   route-11      clock tree    53,956      0.052      0.000     0.050     n/a      n/a        601,663
   route-11      global route  55,335      -0.024     -0.041    0.051     0        n/a        608,092
   route-11      final         55,831      0.199      0.000     0.032     0        0          615,655
   route-12      final         55,831      0.199      0.000     0.032     0        0          615,655
   route-13      global place  49,644      -0.798     -7.560    0.063     n/a      n/a        531,859
   route-13      placed        51,206      -0.170     -0.450    0.094     n/a      n/a        546,259
   route-13      clock tree    53,920      0.057      0.000     0.050     n/a      n/a        601,602
   route-13      global route  55,342      -0.128     -0.128    0.050     0        n/a        608,207
   route-13      final         55,850      0.073      0.000     0.039     0        0          615,537
   route-14      final         55,850      0.073      0.000     0.039     0        0          615,537
   ============= ============= =========== ========== ========= ========= ======== ========== ============

2. Records
==========

* trial-1: `trial-1.rst <trial-1.rst>`_, the first synthesis and placement of
  the full design at three hypotheses.
* trial-2: `trial-2.rst <trial-2.rst>`_, the estimator mapped with the delay
  script.
* route-1: `route-1.rst <route-1.rst>`_, scan stitching and the tree
  builder's clock tree, stopped in antenna repair by an unbuffered scan_en.
* tree-1: `tree-1.rst <tree-1.rst>`_, the clock tree trials that led to the
  designed tree.
* route-2: `route-2.rst <route-2.rst>`_, the first routed block, GDS,
  hand-off views and whole sign-off run. Its layout picture is
  `route-2.png <route-2.png>`_, the sign-off console output
  `route-2-signoff.txt <route-2-signoff.txt>`_, and signoff.csv held the
  figures that ``signoff run --record`` wrote from it.
* route-3: `route-3.rst <route-3.rst>`_, the pipelined RTL, the placement
  along the data flow, the new clock tree and the ECO repairs, built with
  ``make signoff`` from a clean checkout. Its pictures are
  `route-3.png <route-3.png>`_ (routed) and
  `route-3_global.png <route-3_global.png>`_ (global placement by unit,
  scripts/unit_map.py), and its sign-off console output is
  `route-3-signoff.txt <route-3-signoff.txt>`_.
* route-4: `route-4.rst <route-4.rst>`_, the clock balance below the latest
  head, extraction with the kit's rules and the ECO's estimate and antenna
  repairs, built with ``make views`` and ``make signoff`` from a clean
  checkout. Its picture is `route-4.png <route-4.png>`_
  (scripts/layout_png.py on the final GDS), and its sign-off console output
  is `route-4-signoff.txt <route-4-signoff.txt>`_.
* route-5: `route-5.rst <route-5.rst>`_, the fill mended beside the and2_0
  cells, built with ``make views`` and ``make signoff`` from a clean
  checkout, the first SIGNOFF PASS. Its picture is
  `route-5.png <route-5.png>`_, its sign-off console output
  `route-5-signoff.txt <route-5-signoff.txt>`_, and the release run's
  `release-1.0-signoff.txt <release-1.0-signoff.txt>`_. The file tables
  of the release notes, which ``make release-manifest`` writes, are now
  release-manifest-1.0.1.rst (route-7) and release-manifest-1.1.rst
  (route-8).
* rebuild-1.0: `rebuild-1.0.rst <rebuild-1.0.rst>`_, release 1.0 built again
  from a clean clone on another machine, which failed antenna and rebuilt.
* trial-3a and trial-3b: two builds side by side after synthesis was made
  to repeat, which gave equal stage databases up to global route and showed
  the slow prefix adders; they are described in route-6.rst and were
  stopped in detailed routing.
* route-6 and route-7: `route-6.rst <route-6.rst>`_, two clean builds of
  release 1.0.1 side by side, with equal stage databases, views and GDS.
  Route-7 gave route-6's stage databases at every stage. Their picture is
  `route-6.png <route-6.png>`_, the sign-off console output
  `route-6-signoff.txt <route-6-signoff.txt>`_ and
  `route-7-signoff.txt <route-7-signoff.txt>`_, the release run's
  `route-7-release-signoff.txt <route-7-release-signoff.txt>`_, the first,
  failed sign-off's `route-6-signoff-1.txt <route-6-signoff-1.txt>`_,
  `route-7-signoff-1.txt <route-7-signoff-1.txt>`_ and
  `route-7-release-signoff-1.txt <route-7-release-signoff-1.txt>`_, and the
  stage digests `route-6-digests.txt <route-6-digests.txt>`_. Route-7
  renewed signoff.csv and wrote release-manifest-1.0.1.rst. Their first
  sign-off failed on the timing model check, and their second, after the
  views were written again, passed.
* rebuild-1.0.1: `rebuild-1.0.1.rst <rebuild-1.0.1.rst>`_, release 1.0.1
  built again from two clean clones on another machine, at eight threads
  and at four, which both signed off and gave route-6's stage digests.
* route-6 tables: `route-6-tables.rst <route-6-tables.rst>`_, route-6's
  cells by stage and class, flops by unit and enable group, and power by
  class and unit, written by scripts/stage_tables.py.
* gate-1 and gate-2: `gate-trials.rst <gate-trials.rst>`_, register bank
  and SRAM port clock gates, spare cells and a wire limit, taken to global
  route only, and the trials E, X, aT, zE and zE2 after them (global
  placement without its repair buffers, antenna buffers, small gate
  clones).
* route-8: `route-8.rst <route-8.rst>`_, main with the clock gates, spares,
  antenna buffers and small clones, built from a clean clone with ``make
  views`` and ``make signoff``, whose sign-off failed at the unbuffered
  clk_ring gates and one shift hold path. Its pictures are
  `route-8_place.png <route-8_place.png>`_ (placement by unit) and
  `route-8.png <route-8.png>`_ (routed), its sign-off console output
  `route-8-signoff.txt <route-8-signoff.txt>`_, the faults rerun with the
  mended clock check `route-8-faults.txt <route-8-faults.txt>`_, and its
  tables `route-8-tables.rst <route-8-tables.rst>`_ (scripts/stage_tables.py).
* K: the clk_ring banks back on hold multiplexers, taken to the clock tree
  stage only; described in route-8.rst, section 6.
* route-9 and route-10: `route-9.rst <route-9.rst>`_, main with the ring
  on hold multiplexers and the scan inputs' hold budget, built twice from
  clean clones at eight and four threads, with the same 35 stage digests
  (`route-9-digests.txt <route-9-digests.txt>`_). The ECO met DRT-1231 and
  now routes the block whole in a new session after it. The sign-off failed
  on clock pin slew at tt behind small gate clones. Its pictures are
  `route-9_place.png <route-9_place.png>`_ and `route-9.png <route-9.png>`_,
  its console output `route-9-signoff.txt <route-9-signoff.txt>`_, and its
  tables `route-9-tables.rst <route-9-tables.rst>`_.
* N: 251671b (clone limit 9 fF) from route-9's placed database through
  detailed routing and fill, stopped in its ECO; described in route-9.rst,
  section 3.
* route-11 and route-12: `route-11.rst <route-11.rst>`_, main with the
  ring reset mend (the core holds back its configuration copy around a
  ring reset and captures its counters at it), built from clean clones at
  eight and four threads with the same 35 stage digests
  (`route-11-digests.txt <route-11-digests.txt>`_). Its sign-off passed,
  with the power of the workload at four searches a timeslot. Its pictures
  are `route-11_place.png <route-11_place.png>`_ and
  `route-11.png <route-11.png>`_, and its console output
  `route-11-signoff.txt <route-11-signoff.txt>`_.
* route-13 and route-14: `route-13.rst <route-13.rst>`_, main with the
  block's setup uncertainty at the SRAM clock pins, built from clean
  clones at eight and four threads with the same 35 stage digests
  (`route-13-digests.txt <route-13-digests.txt>`_). Its sign-off passed.
  Its pictures are `route-13_place.png <route-13_place.png>`_ and
  `route-13.png <route-13.png>`_, and its console output
  `route-13-signoff.txt <route-13-signoff.txt>`_; signoff.csv holds its
  ``--record`` figures.
