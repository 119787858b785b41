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
and area is the standard-cell area without taps. Overflow and DRC count need
global and detailed routing, which no run has reached yet.

.. table:: Table 1.1 Runs

   ========== ============= =========== ========== ========= ========= ======== ========== ============
   Run        Stage         Cells       WNS (ns)   TNS (ns)  Hold (ns) Overflow DRC count  Area (um2)
   ========== ============= =========== ========== ========= ========= ======== ========== ============
   trial-1    global place  66,658      -2.054     -428.1    0.169     n/a      n/a        568,259
   trial-1    placed        67,602      -0.211     -14.66    0.171     n/a      n/a        580,488
   trial-2    global place  68,037      -1.496     -199.0    0.145     n/a      n/a        571,957
   trial-2    placed        68,894      -0.332     -13.60    0.170     n/a      n/a        582,268
   ========== ============= =========== ========== ========= ========= ======== ========== ============

2. Records
==========

* trial-1: `trial-1.rst <trial-1.rst>`_, the first synthesis and placement of
  the full design at three hypotheses.
* trial-2: `trial-2.rst <trial-2.rst>`_, the estimator mapped with the delay
  script.
