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
2,840.915 x 1,900.61 um with the core about 10 um inside each edge (run
route-5).
Signals use met1 to met4, and met5 carries only the block's supply straps.
The ports and their behaviour are given in the interface datasheet,
section 2. The block is signed off: run route-5 ended with SIGNOFF PASS, and release
1.0 is cut from it (section 9).

Every figure in these notes comes from run route-5, measured on its final
database with the views written from it by the views stage of the flow and
checked by ``make views-check``. Route-5 keeps route-3's floorplan, pins and
grid, and its abstract is the same file. Paths through the SRAMs rest on the
macro's typical-only timing view and are estimates.

2. Pins and port budgets
========================

2.1 Placement
-------------

Pins are placed by the floorplan script on the middle of three edges, and
none is on the north edge. Table 2.1 gives the sides, layers and positions
(route-5, from the abstract). Positions are pin centres, measured from the
die origin at the south-west corner.

.. table:: Table 2.1 Pins by side

   ======= ====== ===== ====================================== ======================
   Side    Layer  Pins  Ports                                  Position (um)
   ======= ====== ===== ====================================== ======================
   west    met3   38    sample_valid, sample_ready,            y 925.1 to 975.5
                        sample_data[35:0]
   east    met3   39    report_valid, report_ready,            y 925.1 to 976.8
                        report_data[31:0], report_first,
                        ring_in, ring_shift, ring_load,
                        ring_out
   south   met2   22    clk, rst_n, clk_ring, rst_ring_n,      x 1,671.4 to 1,700.4
                        scan_mode, scan_en, scan_in[7:0],
                        scan_out[7:0]
   west,   met5   2     VPWR, VGND                             section 4
   east
   ======= ====== ===== ====================================== ======================

The macro rows leave a band from y = 458.9 to 1,442.4 um between them. The
west and east pins lie within 27 um of its middle (y = 950.6 um), so the
sample and report buses enter the logic without crossing a macro. The south
pins sit in the macro gap that is nearest to the centre of the register
mass (the third gap from the west, between x = 1,660.1 and 1,720.4 um), so
the clock trunk runs straight up into the band.

``make views-check`` compared the abstract of route-5 with the placed pins
and reported the following:

.. code-block:: text

   views: pass size           abstract 2840.915 x 1900.61 um, die 2840.915 x 1900.610 um
   views: pass pins           101 ports, each with a LEF pin on its layer and edge
   views: note sides            22 signal pins on the south met2
   views: note sides            39 signal pins on the east met3
   views: note sides            38 signal pins on the west met3
   views: pass obstruction    met5 blocked over 71 strap shapes, none wider than 3.20 um
   views: abstract agrees with the placed pins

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

2.3 Timing models
-----------------

The timing models count every arc from the block's pins. The chip drives
each input from a cell of its own and times that cell's delay itself: a
``sky130_fd_sc_hd__buf_2`` on every data input, as the budgets assume, and a
``sky130_fd_sc_hd__clkbuf_8`` leaf of its tree on ``clk`` and ``clk_ring``
(section 3). The models are written with the edge that these cells give the
pins and without their delay. The chip's registers that launch the block's
inputs and capture its outputs are balanced to the mean arrival of section
2.2, and the chip's own derates apply to them.

The setup and hold constraints of the inputs carry the block's derates,
because no cell derate of the chip reaches a constraint arc. The
clock-to-output delays are nominal, and the chip derates them like the arcs
of any other cell, with the 5% that the specification sets at every level,
late for setup and early for hold. Note that write_timing_model times the
block with the SDC's derates set aside. The views stage therefore times the
setup and hold paths of every input again, with the derates and without, and
adds the difference to the written constraint. The figure without derates
must equal the written one, or the stage stops. The difference is largest
on the setup of sample_data[32], with 0.398 ns at ss, 0.212 ns at tt and
0.131 ns at ff.

Table 2.3 gives the worst margin that the models leave each interface
against the budgets, with the chip's drivers and registers applied as above,
and the block's flat slack beside it (route-5 database, views rewritten,
``make views-check``). Setup is taken at ss_100C_1v60 and hold at
ff_n40C_1v95. Flat slack is timed on the functional SDC of the views, with
its driving cells. The last column gives the largest amount by which a model
margin exceeds the flat slack of the same port, at any of the three corners.

.. table:: Table 2.3 Interface margins, route-5 database, views rewritten

   =================== ============ ============ ============ ============ ============
   Ports               Setup model  Setup flat   Hold model   Hold flat    Model over
                       at ss (ns)   at ss (ns)   at ff (ns)   at ff (ns)   flat (ns)
   =================== ============ ============ ============ ============ ============
   sample_data         0.683        0.686        0.097        0.097        +0.006
   sample_valid        1.203        1.214        0.366        0.360        +0.013
   report_ready        0.878        0.877        0.295        0.295        +0.001
   sample_ready        3.050        3.339        0.544        0.655        -0.106
   report_valid        3.605        3.898        0.369        0.481        -0.107
   report_data         3.604        3.895        0.125        0.237        -0.106
   report_first        3.735        4.025        0.344        0.456        -0.106
   ring_in             52.853       52.849       0.309        0.309        +0.003
   ring_shift          48.669       48.666       0.475        0.475        +0.003
   ring_load           47.296       47.301       0.389        0.383        +0.011
   ring_out            52.122       52.271       0.502        0.562        -0.055
   =================== ============ ============ ============ ============ ============

``make views-check`` compares every port at ss, tt and ff, and it fails when
a model margin exceeds the flat slack of its port by more than 0.020 ns. It
places the chip's edge at each pin where flat timing has it, at the first
cells behind the pin less the wire delay that the model carries to them.
Every port of the rewritten views passed, the scan ports included, and the
check closed with these lines:

.. code-block:: text

   views: note ss  flat             the model's margins exceed flat timing by at most 0.013 ns (sample_valid hold), limit 0.020 ns
   views: the ss model agrees with flat timing and the functional budgets
   views: note tt  flat             the model's margins exceed flat timing by at most 0.009 ns (sample_valid hold), limit 0.020 ns
   views: the tt model agrees with flat timing and the functional budgets
   views: note ff  flat             the model's margins exceed flat timing by at most 0.006 ns (ring_load hold), limit 0.020 ns
   views: the ff model agrees with flat timing and the functional budgets

At the inputs the models follow flat timing within 0.013 ns. The largest
excess is at the two inputs with the longest wire to their first buffer,
because the model drives that wire from an edge at the pin and flat timing
drives it from the buf_2. At the outputs the models lie 0.29 ns below flat
timing at ss and 0.11 ns below it at ff. Flat timing captures an output at
the reference register's late clock arrival for setup and at its early
arrival for hold, while the models take the chip's capturing register at its
early arrival for setup and its late arrival for hold. The smallest margins
are 0.683 ns of setup at sample_data (ss) and 0.097 ns of hold at sample_data
(ff). The clock caveat of section 3 applies to every figure in this table.

3. Clocks
=========

The core clock ``clk`` (12.307 ns, 81.25 MHz) is shared with the TRX front
end and the channel decoder without resynchronization, so the block's
insertion delay must balance with theirs. The block's limits are 3.5 ns of
insertion delay and 0.6 ns of skew at ss. ``clk_ring`` (100 ns) is
asynchronous to ``clk`` and has one root buffer at its pin.

The chip drives both clock pins from a ``sky130_fd_sc_hd__clkbuf_8`` leaf of
its tree. The leaf's delay and derates belong to the chip's tree, and the
timing models count their clock arcs from the pin with the leaf's edge.

Table 3.1 gives the insertion delay of ``clk`` from the block's pin to its
sinks, the 8,805 flip-flop and macro clock pins, for the rising edge
(route-5). The clock check rows come from the project's clock check on the
extracted layout, with the SPEF of the views, which the kit's rules give for
each corner (``make clock-check``, with ``CHECK_CORNER`` set to tt or ff for
those rows). It takes the clock pins as driven by a
``sky130_fd_sc_hd__clkbuf_8``, as the functional SDC sets them, and applies
the 5% derates, with the corner's cell Liberty, one corner per session.
The model rows are the clock tree paths that the timing models carry (route-5
database, views rewritten). They are nominal and start at the pin with the
leaf's edge, without the leaf's delay.

.. table:: Table 3.1 Core clock insertion delay of route-5

   =============== ============= =========== =========== =========== ===========
   Corner          Source        Mean (ns)   Min (ns)    Max (ns)    Skew (ns)
   =============== ============= =========== =========== =========== ===========
   ss_100C_1v60    clock check   3.118       2.874       3.334       0.460
   tt_025C_1v80    clock check   1.743       1.613       1.862       0.249
   ff_n40C_1v95    clock check   1.152       1.066       1.230       0.164
   ss_100C_1v60    timing model              2.598       3.036       0.438
   tt_025C_1v80    timing model              1.448       1.685       0.237
   ff_n40C_1v95    timing model              0.950       1.107       0.157
   =============== ============= =========== =========== =========== ===========

At ss the clock check passes both limits, with 0.166 ns to spare on the
insertion delay and 0.140 ns on the skew. Its latest sink is an energy
table flip-flop of the equalizer at 3.334 ns, and its earliest the clk0
pin of a sample buffer macro at 2.874 ns. The check and the models differ
by 0.28 to 0.30 ns at ss, 0.17 to 0.18 ns at tt and 0.12 ns at ff. The
difference is the leaf's delay, which the models leave to the chip, and the
5% late derate of the check's arrivals. The macro clock pins load the tree
with the capacitance of the macro's typical view at every corner. The
``clk_ring`` tree paths of the models are 1.280 to 1.574 ns at ss, 0.722 to
0.890 ns at tt and 0.485 to 0.591 ns at ff.

4. Power grid
=============

The block's supplies VPWR and VGND are met5 straps that run horizontally
across the whole die and end at the west and east edges, where each strap
end is a pin. Inside, the straps join met4 vertical straps (1.6 um wide,
54.4 um pitch), which feed the met1 rails (0.48 um), and they cross the
macros and join their met4 supply rings. The floorplan script sets the met5
straps to 3.2 um at a 54.4 um pitch, offset by half a pitch.
Table 4.1 gives the straps (route-5, from the abstract).

.. table:: Table 4.1 met5 supply straps

   ====== ======= ============ ============ ==============================
   Net    Straps  Width (um)   Pitch (um)   Centre of the first strap (um)
   ====== ======= ============ ============ ==============================
   VGND   35      3.2          54.4         y 38.08
   VPWR   34      3.2          54.4         y 65.28
   ====== ======= ============ ============ ==============================

The nets alternate every 27.2 um. The chip's grid must meet every strap at
both edges on met5, on the same y, because the block has no supply pin
on any other layer or edge. The VPWR pin also holds a 1.6 um met5 shape at
y = 32.3 um (x = 63.7 to 2,785.3 um) that reaches neither edge and takes no
connection from the chip. Met5 is free between the straps, and the abstract
blocks it over the 71 strap shapes only.

The IR-drop limit is shared between the levels, because the drop in the
chip grid up to the block's edge and the drop inside the block add. The
block takes 3% of the supply as static drop on each rail, from its met5 pins
to any cell or macro pin, with 12 mW for each SRAM (120 mW for the ten). The
chip grid must hold its own drop at the block's edge within what is left of
the chip's total budget after those 3%. On route-5 the sign-off's power and
ir checks measured a block power of 181.7 mW at tt on the testbench's
sustained workload, with a static drop of 1.87 mV (0.104%) on VPWR and
1.90 mV (0.106%) on VGND, both at SRAM pins of the sample buffer. These
figures take the SRAMs at 12 mW each and are estimates.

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
as the scan shift simulation traced them on route-5's final netlist, 9,071
flip-flops in all, so one load takes 1,255 shift cycles (50.2 us at 25 MHz).

.. table:: Table 7.1 Scan chains

   ========= ========== ======== ============================
   Chain     Clock      Flops    Ports
   ========= ========== ======== ============================
   0 to 6    clk        1,255    scan_in[k], scan_out[k]
   7         clk_ring   286      scan_in[7], scan_out[7]
   ========= ========== ======== ============================

Every chain starts and ends at the south pins. The simulation shifted
512 bits through each of chains 0 to 6 and 1,481 through chain 7, and every
bit arrived. In functional operation ``scan_mode`` and ``scan_en`` must be
low.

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

Each SPEF file is extracted with the kit's OpenRCX rules of its corner.
Each timing model is written in an OpenROAD session of its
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
  functional budgets (section 2.2). On route-5 every port passed at every
  corner.
* ``make views-commit`` copies the committed views into ``views/``.

9. Release
==========

Release 1.0 is the tag ``v1.0``. Its design inputs are those of run
route-5, which rebuilt the block from a clean checkout and signed it off,
and the tag adds only the run records and documents. A clean checkout of the
tag with build/ an empty link rebuilds every view with ``make signoff``.
The release notes (Kottayam-ABD release 1.0) list each rebuilt file with
its size and SHA-256, and say which of them a rebuild reproduces bit for
bit.
