.. ============================================================================
.. integration.rst  datasheet for chip integration
.. ============================================================================

==============================
Kottayam-ABD integration notes
==============================

1. Block
========

``kottayam_abd`` is a flat hard block on sky130hd with ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. Its die is
2,844.33 x 1,902.885 um with the core about 10 um inside each edge (run
route-2).
Signals use met1 to met4, and met5 carries only the block's supply straps.
The ports and their behaviour are given in the interface datasheet,
section 2. The block is not signed off, and the open items stand in the
sign-off configuration's pending list.

Every figure below names the run that made it. Figures of route-2 were taken
on that run's final database, with the views written from it by the views
stage of the flow and checked by ``make views-check``. Paths through the
SRAMs rest on the macro's typical-only timing view and are estimates.

2. Pins and port budgets
========================

2.1 Placement
-------------

Pins are placed by the floorplan script on the middle of three edges, and
none is on the north edge. Table 2.1 gives the sides, layers and positions
(route-2, from the abstract). Positions are pin centres, measured from the
die origin at the south-west corner.

.. table:: Table 2.1 Pins by side

   ======= ====== ===== ====================================== ======================
   Side    Layer  Pins  Ports                                  Position (um)
   ======= ====== ===== ====================================== ======================
   west    met3   38    sample_valid, sample_ready,            y 926.5 to 976.8
                        sample_data[35:0]
   east    met3   39    report_valid, report_ready,            y 925.1 to 976.8
                        report_data[31:0], report_first,
                        ring_in, ring_shift, ring_load,
                        ring_out
   south   met2   22    clk, rst_n, clk_ring, rst_ring_n,      x 1,672.8 to 1,701.8
                        scan_mode, scan_en, scan_in[7:0],
                        scan_out[7:0]
   west,   met5   2     VPWR, VGND                             section 4
   east
   ======= ====== ===== ====================================== ======================

The west and east pins lie within 120 um of the middle of the band between
the two macro rows, so the sample and report buses enter the logic without
crossing a macro. The south pins sit in the macro gap that is nearest to the
centre of the register mass, between x = 1,672.0 and 1,712.2 um, so the
clock trunk runs straight up into the band.

2.2 Budgets
-----------

Table 2.2 gives the budgets of the functional mode. Every input is driven by
a ``sky130_fd_sc_hd__buf_2`` and every output sees 25 fF. Input and output
delays count from the mean arrival of the port's clock at the block's
registers, so the chip's launching and capturing registers must be balanced
to that arrival (section 3).

.. table:: Table 2.2 Port budgets, mode func

   ========================================= ====== ========= ======== ========
   Ports                                     Dir    Clock     Max (ns) Min (ns)
   ========================================= ====== ========= ======== ========
   sample_valid, sample_data, report_ready   in     clk       4.9      0.0
   sample_ready, report_valid, report_data,  out    clk       6.2      0.0
   report_first
   ring_in, ring_shift, ring_load            in     clk_ring  45.0     0.0
   ring_out                                  out    clk_ring  45.0     0.0
   scan_in[6:0]                              in     clk       4.9      0.0
   scan_out[6:0]                             out    clk       6.2      0.0
   scan_in[7]                                in     clk_ring  45.0     0.0
   scan_out[7]                               out    clk_ring  45.0     0.0
   ========================================= ====== ========= ======== ========

``rst_n`` and ``rst_ring_n`` are asynchronous, and their path to the reset
synchronizers is bounded to 12.307 ns. ``scan_mode`` and ``scan_en`` must be
held low in functional operation and carry no budget there. In scan shift
every data port has 16 ns in and out, 40% of the 40 ns shift period.

Table 2.3 gives the worst margin that the timing models leave each interface
against these budgets, and the block's flat slack beside it (route-2,
``make views-check``). Setup is taken at ss_100C_1v60 and hold at
ff_n40C_1v95. Flat slack is timed on the same constraints as the models,
without driving cells on the clock ports.

.. table:: Table 2.3 Interface margins of route-2

   =================== ============== ============== ============== ==============
   Ports               Setup model    Setup flat     Hold model     Hold flat
                       at ss (ns)     at ss (ns)     at ff (ns)     at ff (ns)
   =================== ============== ============== ============== ==============
   sample_data         0.333          −0.120         0.197          0.131
   sample_valid        2.038          1.657          0.601          0.501
   report_ready        0.127          −0.328         0.379          0.297
   sample_ready        2.649          2.653          0.922          0.917
   report_valid        3.605          3.658          0.563          0.572
   report_data         4.181          4.267          0.319          0.333
   report_first        4.248          4.336          0.334          0.376
   ring_in             52.320         52.178         0.523          0.470
   ring_shift          49.698         49.410         0.390          0.343
   ring_load           47.762         47.395         0.433          0.384
   ring_out            52.173         52.107         0.744          0.671
   =================== ============== ============== ============== ==============

Note that the models are kinder than flat timing at the inputs, by up to
0.455 ns at ss (report_ready setup), 0.245 ns at tt and 0.156 ns at ff.
The difference grows with the clock latency, so it comes from the clock
paths behind the models' single setup and hold figures. On route-2 the block
itself misses setup from sample_data and report_ready at ss, although the
model leaves a positive margin. Chip timing should therefore hold 0.5 ns of
margin at these inputs, or use the block's flat figures, until the block is
signed off.

3. Clocks
=========

The core clock ``clk`` (12.307 ns, 81.25 MHz) is shared with the TRX front
end and the channel decoder without resynchronization, so the block's
insertion delay must balance with theirs. The block's limits are 3.5 ns of
insertion delay and 0.6 ns of skew at ss. ``clk_ring`` (100 ns) is
asynchronous to ``clk`` and has one root buffer at its pin.

Table 3.1 gives the insertion delay of ``clk`` from the block's pin to its
sinks, the 8,009 flip-flop and macro clock pins, for the rising edge. The
first row is the project's clock check on the extracted route-2 layout,
which misses both limits. The model rows are the clock tree paths that the
timing models of route-2 carry, with the 5% derates and without the clock
pin's driving cell. The mean at tt and ff is not measured yet, and those
cells are to be filled from the final run.

.. table:: Table 3.1 Core clock insertion delay

   =============== ============= =========== =========== =========== ==================================
   Corner          Source        Mean (ns)   Min (ns)    Max (ns)    Run
   =============== ============= =========== =========== =========== ==================================
   ss_100C_1v60    clock check   3.503       3.186       3.836       route-2, skew 0.650 ns
   ss_100C_1v60    timing model              2.905       3.524       route-2
   tt_025C_1v80    timing model  (final run) 1.677       2.065       route-2
   ff_n40C_1v95    timing model  (final run) 1.155       1.450       route-2
   =============== ============= =========== =========== =========== ==================================

The latest sink at ss is a macro clock pin (clk0 of sample macro 3) at
3.836 ns, above the models' maximum of 3.524 ns. The ``clk_ring`` tree paths
of the models are 1.217 to 1.277 ns at ss, 0.712 to 0.745 ns at tt and 0.498
to 0.520 ns at ff (route-2).

4. Power grid
=============

The block's supplies VPWR and VGND are met5 straps that run horizontally
across the whole die and end at the west and east edges, where each strap
end is a pin. Inside, the straps join met4 vertical straps (1.6 um wide,
54.4 um pitch), which feed the met1 rails, and they cross the macros and
join their met4 supply rings.
Table 4.1 gives the straps (route-2).

.. table:: Table 4.1 met5 supply straps

   ====== ======= ============ ============ ==============================
   Net    Straps  Width (um)   Pitch (um)   Centre of the first strap (um)
   ====== ======= ============ ============ ==============================
   VGND   35      3.2          54.4         y 38.08
   VPWR   34      3.2          54.4         y 65.28
   ====== ======= ============ ============ ==============================

The nets alternate every 27.2 um. The chip's grid must meet every strap at
both edges on met5, on the same y, because the block has no supply pin
on any other layer or edge. Met5 is free between the straps, and the
abstract blocks it over the straps only.

The IR-drop limit is shared between the levels, because the drop in the
chip grid up to the block's edge and the drop inside the block add. The
block takes 3% of the supply as static drop on each rail, from its met5 pins
to any cell or macro pin, with 12 mW for each SRAM (120 mW for the ten). The
chip grid must hold its own drop at the block's edge within what is left of
the chip's total budget after those 3%. The block's power and drop were not
measured on route-2, because the workload could not bind to its netlist.

5. Resets
=========

Both resets assert asynchronously and release through two-stage
synchronizers in their own domains, so the chip may drive them from any
clock. Table 5.1 gives their lengths and first accesses, which the interface
datasheet, section 6, specifies in full.

.. table:: Table 5.1 Resets

   =========== ========= ============================ ==================================================
   Reset       Domain    Minimum length               First access after release
   =========== ========= ============================ ==================================================
   rst_n       clk       2 clk cycles (24.6 ns)       a sample word is accepted at the fourth rising
                                                      edge of clk after rst_n rises
   rst_ring_n  clk_ring  2 clk_ring cycles (200 ns)   ring inputs act from the third rising edge of
                                                      clk_ring after rst_ring_n rises
   =========== ========= ============================ ==================================================

Either reset can be asserted alone. A core reset leaves the ring's
configuration as it was, and a ring reset returns the configuration to its
defaults, which the core takes within 6 clk cycles. After power-up the ring
holds its defaults, so the block runs without any ring access. In test mode
(``scan_mode`` high) the synchronizers are bypassed and both resets act
directly.

6. Register ring
================

The block is one segment of the chip's daisy-chained register ring. Its
``ring_in`` takes the ``ring_out`` of the segment before it, and its
``ring_out`` feeds the segment after it. The host drives ``ring_shift`` and
``ring_load`` of every segment at the same clk_ring edge. The segment is 173 bits long at four
hypotheses (N = 109 + 16 H), and ``ring_out`` is the output of the segment's
bit-0 flip-flop, so the block adds exactly one register stage and 173 shift
cycles to the chain. A host that reaches a field of this block must shift
past every segment between it and the end of the chain, and then past the
lower bits of this segment. The status fields (bits 31:0) leave first. The
field map is in the interface datasheet, section 4.

7. Scan
=======

``scan_mode`` high selects test mode and ``scan_en`` high shifts the chains,
which are stitched by location after placement. Table 7.1 gives the chains
as the scan shift simulation traced them on route-2's final netlist, 8,275
flip-flops in all, so one load takes 1,142 shift cycles at 25 MHz.

.. table:: Table 7.1 Scan chains

   ========= ========== ======== ============================
   Chain     Clock      Flops    Ports
   ========= ========== ======== ============================
   0 to 5    clk        1,142    scan_in[k], scan_out[k]
   6         clk        1,137    scan_in[6], scan_out[6]
   7         clk_ring   286      scan_in[7], scan_out[7]
   ========= ========== ======== ============================

Each chain starts and ends near the south pins. In functional operation
``scan_mode`` and ``scan_en`` must be low.

8. Hand-off views
=================

``make views`` writes the views from the final database into
``build/kottayam_abd/views``, and ``make gds`` writes the GDS beside the
database. Table 8.1 lists the views. The LEF, Liberty and SDC files are also
committed in ``views/``, and the sign-off compares them with a fresh build.

.. table:: Table 8.1 Hand-off views

   ============================== ================================================ =========
   File                           Content                                          Committed
   ============================== ================================================ =========
   ``6_final.gds``                layout, with the kit's cell and SRAM layouts     no
   ``kottayam_abd.v``             netlist without tap, decap and fill cells        no
   ``kottayam_abd.pg.v``          netlist with every cell and supply pin           no
   ``kottayam_abd.lef``           abstract: pins, met1 to met4 blocked over the    yes
                                  block, met5 over the straps
   ``kottayam_abd.ss.spef``,      parasitics, one file for each corner             no
   ``.tt.spef``, ``.ff.spef``
   ``kottayam_abd.func.sdc``,     constraints of each mode with propagated         yes
   ``.shift.sdc``                 clocks, as written after the tree
   ``kottayam_abd.ss.lib``        timing model at ss_100C_1v60                     yes
   ``kottayam_abd.tt.lib``        timing model at tt_025C_1v80                     yes
   ``kottayam_abd.ff.lib``        timing model at ff_n40C_1v95                     yes
   ============================== ================================================ =========

The platform's extraction rules hold one process corner, so the three SPEF
files are equal. Each timing model is written in an OpenROAD session of its
own, because with several corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the top. The models are
written from the functional SDC without the driving cell on the clock ports,
and keep its derates (5% on cells and nets, 10% on the SRAMs), so a top that
applies its own derate counts them twice. The SRAM arcs in every model come
from the macro's typical view.

The views are rebuilt as follows:

* ``make views`` rebuilds them when the final database or the views stage
  changes, after the whole flow. ``VIEWS_AFTER=`` skips the flow for a
  database that was built elsewhere.
* ``make views-check`` compares the abstract with the placed pins (every
  port has a LEF pin on its layer and edge) and each timing model with the
  functional budgets (section 2.2). On route-2 every port passed at every
  corner.
* ``make views-commit`` copies the committed views into ``views/``.
