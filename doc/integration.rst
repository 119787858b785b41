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
2,842.605 x 1,901.735 um with the core about 10 um inside each edge (run
route-6). Signals use met1 to met4, and met5 carries only the block's
supply straps. The ports and their behaviour are given in the interface
datasheet, section 2. The block is signed off: runs route-6 and route-7
ended with SIGNOFF PASS, and release 1.0.1 is cut from them (section 9).

The figures in these notes come from run route-6, measured on its final
database with the views written from it by the views stage of the flow and
checked by ``make views-check``, unless a section names route-5. Route-6
and route-7 gave the same layout and views. Route-6 keeps route-3's
floorplan, pins and grid, with a core 1.38 um wider. Paths through the
SRAMs rest on the macro's typical-only timing view and are estimates.

1.1 SRAM timing
---------------

The ten macros are timed from the typical view of
``sky130_sram_1kbyte_1rw1r_32x256_8``. The SDC of both modes scales their
cell delays by a late derate of 1.79 and an early derate of 0.66, and their
setup times by the late derate, as derived in the specification, section 7.
The early factor reaches the hold checks as 0.019 ns of extra hold
uncertainty at the macro clock pins, for the reason given in that section.
The timer applies both factors at every corner. On the macros they replace
the block's 5% cell derate, while the nets at the macro pins keep their 5%.
Table 1.1 gives the values in use.

.. table:: Table 1.1 SRAM timing values in use

   ============================ ================ ======== ================
   Arc                          View, tt (ns)    Factor   In use (ns)
   ============================ ================ ======== ================
   clk1 to dout1, setup paths   0.339 to 0.484   1.79     0.607 to 0.866
   clk1 to dout1, hold paths    0.339 to 0.484   0.66     0.224 to 0.319
   setup time at every input    0.103            1.79     0.184
   hold time at every input     −0.056           0.66     −0.037, as 0.019 ns
                                                          more uncertainty
   ============================ ================ ======== ================

On the route-6 layout the loaded read delay from clk1 to dout1 is 0.627 to
0.668 ns at ss. Each read leaves the macro after the falling edge of clk and
is captured at the next rising edge, so it has half a period (6.154 ns) for
the macro and the wire to its capture register.

Table 1.2 gives the budget of each macro port group at ss_100C_1v60 in
mode func, from ``make sram-budgets`` on the route-6 database with its ss
parasitics. The budget of dout1 is the largest clock-to-dout delay at which
every read capture from that macro still meets setup, which is the delay in
use plus the worst slack of the paths from those pins. The budget of an
input group is the largest setup time at which every write or read through
it still meets setup, which is the setup time in use (0.184 ns) plus the
worst slack at those pins. Port 0 only writes, so dout0 is left open, web0
is tied low and wmask0 is tied high, and none of them has a path.

.. table:: Table 1.2 SRAM port budgets at ss, mode func, route-6

   ============================ ======= ======= ======= ======= ======= =======
   Macro                        dout1   addr1   csb1    addr0   din0    csb0
                                (ns)    (ns)    (ns)    (ns)    (ns)    (ns)
   ============================ ======= ======= ======= ======= ======= =======
   u_sample_buffer.g_macro[0]   4.754   7.253   9.441   6.861   9.192   7.095
   u_sample_buffer.g_macro[1]   4.948   8.423   10.914  7.539   8.218   7.548
   u_sample_buffer.g_macro[2]   5.103   9.380   9.877   8.809   7.469   8.402
   u_sample_buffer.g_macro[3]   5.283   8.459   9.655   8.029   6.984   8.081
   u_sample_buffer.g_macro[4]   3.677   7.210   8.952   6.663   9.227   7.208
   u_sample_buffer.g_macro[5]   4.546   8.087   10.351  7.431   8.345   7.999
   u_sample_buffer.g_macro[6]   4.609   9.049   9.719   7.968   7.716   9.017
   u_sample_buffer.g_macro[7]   5.066   8.289   9.366   7.605   6.935   8.181
   u_metric_buffer.g_macro[0]   5.494   8.918   9.489   5.739   6.578   8.753
   u_metric_buffer.g_macro[1]   5.481   9.258   8.918   4.759   6.700   7.523
   ============================ ======= ======= ======= ======= ======= =======

The instances are named ``<macro>.u_sram.u_macro``. The smallest budgets
are 3.677 ns at dout1 of sample buffer macro 4, where 0.656 ns is in use,
and 4.759 ns at addr0 of metric macro 1, where 0.184 ns is in use. A view
characterized at ss would have to give a longer read delay or setup time
than these before any path through the macros failed. On route-5's layout
every budget in scan shift (40 ns) was at least 13.9 ns larger; shift mode
was not run on route-6. These figures rest on the scaled typical view and
are estimates.

2. Pins and port budgets
========================

2.1 Placement
-------------

Pins are placed by the floorplan script on the middle of three edges, and
none is on the north edge. Table 2.1 gives the sides, layers and positions
(route-6, from the abstract, the same positions as route-5). Positions are
pin centres, measured from the die origin at the south-west corner.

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
and reported the following (route-6 reports an abstract of 2842.605 x
1901.735 um and the same pins):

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
(section 3). The models count from the pins without these cells' delay.
The clock arcs are timed with the edge that the leaf gives the clock pins,
and the input constraints with the buf_2 driving each data pin's wire, with
the buf_2's delay to the pin taken out again. The chip's registers that launch the block's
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
must equal the written one, or the stage stops. On route-6 the difference
is largest on the setup of ring_shift, with 0.427 ns at ss, 0.226 ns at tt
and 0.144 ns at ff.

The driver's waveform sets the slews along a pin's wire, so the views stage
keeps the data inputs' driving cells while write_timing_model runs, and
each input constraint then loses the driver's share: the difference between
the arrival that the driver and an edge at the pin give the cells that the
pin drives, the least for setup and the largest for hold. With an edge at
the pin in place of the driver, the slew degraded along the wire a second
time, and the ss model read the hold of sample_data[32], which reaches its
first cell over 0.10 pF, 29 ps kinder than flat timing on route-6.

Table 2.3 gives the worst margin that the models leave each interface
against the budgets, with the chip's drivers and registers applied as above,
and the block's flat slack beside it (route-6, ``make views-check``). Setup is taken at ss_100C_1v60 and hold at
ff_n40C_1v95. Flat slack is timed on the functional SDC of the views, with
its driving cells. The last column gives the largest amount by which a model
margin exceeds the flat slack of the same port, at any of the three corners.

.. table:: Table 2.3 Interface margins of route-6

   =================== ============ ============ ============ ============ ============
   Ports               Setup model  Setup flat   Hold model   Hold flat    Model over
                       at ss (ns)   at ss (ns)   at ff (ns)   at ff (ns)   flat (ns)
   =================== ============ ============ ============ ============ ============
   sample_data         0.887        0.886        0.133        0.133        +0.002
   sample_valid        1.969        1.968        0.355        0.356        +0.001
   report_ready        0.904        0.903        0.485        0.485        +0.002
   sample_ready        3.224        3.508        0.510        0.621        -0.105
   report_valid        3.058        3.339        0.510        0.619        -0.103
   report_data         3.907        4.192        0.112        0.223        -0.102
   report_first        4.327        4.612        0.180        0.291        -0.104
   ring_in             52.508       52.503       0.277        0.277        +0.005
   ring_shift          46.410       46.404       0.470        0.470        +0.005
   ring_load           46.251       46.246       0.476        0.477        +0.005
   ring_out            52.572       52.747       0.392        0.459        -0.064
   =================== ============ ============ ============ ============ ============

``make views-check`` compares every port at ss, tt and ff, and it fails when
a model margin exceeds the flat slack of its port by more than 0.020 ns. It
places the chip's edge at each pin where flat timing has it, at the first
cells behind the pin less the wire delay that the model carries to them.
On route-6 every port passed at every corner, the scan ports included, and
the check closed with these lines:

.. code-block:: text

   views: note ss  flat             the model's margins exceed flat timing by at most 0.005 ns (scan_in[7] setup), limit 0.020 ns
   views: the ss model agrees with flat timing and the functional budgets
   views: note tt  flat             the model's margins exceed flat timing by at most 0.003 ns (ring_in setup), limit 0.020 ns
   views: the tt model agrees with flat timing and the functional budgets
   views: note ff  flat             the model's margins exceed flat timing by at most 0.000 ns (ring_in setup), limit 0.020 ns
   views: the ff model agrees with flat timing and the functional budgets

At the inputs the models follow flat timing within 5 ps. At the outputs they
lie 0.17 to 0.28 ns below flat timing at ss and about 0.10 ns below it at
ff. Flat timing captures an output at the reference register's late clock
arrival for setup and at its early arrival for hold, while the models take
the chip's capturing register at its early arrival for setup and its late
arrival for hold. The smallest margins are 0.887 ns of setup at sample_data
(ss) and 0.112 ns of hold at report_data (ff). The clock caveat of section 3
applies to every figure in this table.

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
(route-6). The clock check rows come from the project's clock check on the
extracted layout, with the SPEF of the views, which the kit's rules give for
each corner (``make clock-check``, with ``CHECK_CORNER`` set to tt or ff for
those rows). It takes the clock pins as driven by a
``sky130_fd_sc_hd__clkbuf_8``, as the functional SDC sets them, and applies
the 5% derates, with the corner's cell Liberty, one corner per session.
The model rows are the clock tree paths that the timing models carry. They
are nominal and start at the pin with the leaf's edge, without the leaf's
delay.

.. table:: Table 3.1 Core clock insertion delay of route-6

   =============== ============= =========== =========== =========== ===========
   Corner          Source        Mean (ns)   Min (ns)    Max (ns)    Skew (ns)
   =============== ============= =========== =========== =========== ===========
   ss_100C_1v60    clock check   3.023       2.681       3.189       0.508
   tt_025C_1v80    clock check   1.694       1.512       1.777       0.265
   ff_n40C_1v95    clock check   1.123       1.007       1.182       0.175
   ss_100C_1v60    timing model              2.417       2.900       0.483
   tt_025C_1v80    timing model              1.354       1.606       0.252
   ff_n40C_1v95    timing model              0.896       1.062       0.166
   =============== ============= =========== =========== =========== ===========

At ss the clock check passes both limits, with 0.311 ns to spare on the
insertion delay and 0.092 ns on the skew. Its latest sink is a channel
estimator flip-flop (``u_channel_est.edge_imag[39]``) at 3.189 ns, and its
earliest a report queue flip-flop (``u_report.queue_data[443]``) at
2.681 ns. The check and the models differ by 0.26 to 0.29 ns at ss,
0.16 to 0.17 ns at tt and 0.11 to 0.12 ns at ff. The difference is the
leaf's delay, which the models leave to the chip, and the 5% late derate of
the check's arrivals. The macro clock pins load the tree with the
capacitance of the macro's typical view at every corner. The ``clk_ring``
tree paths of the models are 1.332 to 1.827 ns at ss, 0.747 to 1.021 ns at
tt and 0.492 to 0.672 ns at ff.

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
the chip's total budget after those 3%. On route-6 the sign-off's power and
ir checks measured a block power of 181.6 mW at tt on the testbench's
sustained workload and a worst static drop of 1.90 mV (0.106%). On route-5
the drop was 1.87 mV (0.104%) on VPWR and 1.90 mV (0.106%) on VGND, both at
SRAM pins of the sample buffer. These figures take the SRAMs at 12 mW each
and are estimates.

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
as the scan shift simulation traced them on route-6's final netlist, 9,071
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

Each SPEF file is extracted with the kit's OpenRCX rules of its corner, and
its header carries no date, so one layout gives one file. Each timing model
is written in an OpenROAD session of its own, because with several corners
loaded the fast model takes the slow clock-to-output delays and hides hold
misses at the top. The models are written from the functional SDC without
driving cells and port budgets, with the edge that the chip's drivers give
each pin (section 2.3). Their setup and hold constraints carry the block's
derates, and their clock-to-output delays and clock tree paths are nominal,
so the chip applies its own 5% to those as to any cell arc. The SRAM arcs in
every model come from the macro's typical view with the derates of section
1.1.

The views are rebuilt as follows:

* ``make views`` rebuilds them when the final database or the views stage
  changes, after the whole flow. ``VIEWS_AFTER=`` skips the flow for a
  database that was built elsewhere.
* ``make views-check`` compares the abstract with the placed pins (every
  port has a LEF pin on its layer and edge) and each timing model with flat
  timing and the functional budgets (sections 2.2 and 2.3). It fails when a
  model margin exceeds flat timing by more than 20 ps at any corner.
* ``make views-commit`` copies the committed views into ``views/``.

9. Release
==========

Release 1.0.1 is the tag ``v1.0.1`` on commit 0052925, and its design inputs
are those of commit a999ba0. Release 1.0 (tag ``v1.0``, commit 9985cfb) gave
another layout in a clean rebuild on another machine (run rebuild-1.0) and
did not sign off there, so 1.0.1 replaces it. The release notes
(Kottayam-ABD release notes, section 1) name each release by tag and by
commit, because a checkout can come without tags.

A clean checkout of the release with build/ an empty link rebuilds every
view with ``make views`` and ``make signoff THREADS=8``. Two such builds on
one machine, runs route-6 and route-7, gave equal databases at every stage
(written as DEF), equal netlists, SPEF, views and GDS, and both signed off.
``make stage-digests`` lists the SHA-256 of each of these files, so a chip
team can compare its own rebuild with route-6's list
(runs/route-6-digests.txt). The builds ran side by side at eight threads.
Run rebuild-1.0.1 built the release again on another machine, once at eight
threads and once at four, and both builds gave route-6's list and signed
off.

10. Changes after release 1.0.1
===============================

The figures above are release 1.0.1's. Main carries changes toward the
next release that an integrator will see once it is signed off. Run
route-8 built them, and its views are the ones committed on main, but its
sign-off failed (route-8 record), so they are not a release.

* The die shrinks with the cell area. On route-8 the die is 2,822.465 x
  1,888.310 um and the core 2,802.32 x 1,865.92 um (route-6: 2,842.605 x
  1,901.735 um and 2,822.10 x 1,879.52 um), with the same two macro rows,
  pin edges and grid (specification, section 9). The pins move with the
  outline: on route-8 the west pins lie at y 918.3 to 968.7 um, the east
  pins at y 918.3 to 970.0 um and the south pins at x 1,661.8 to
  1,690.7 um, and the south pins come in another order, so their positions
  must be taken from the abstract.
* On route-8 the core clock's insertion delay is 3.251 ns and its skew
  0.492 ns at ss (1.820 and 0.273 ns at tt, 1.202 and 0.177 ns at ff), by
  the clock check on the extracted layout. The clk_ring figures are not
  usable yet, because its bank gates drive their flops through no tree.
* The block draws 146.5 mW at tt on the sign-off workload with 120 mW
  taken for the SRAMs (route-6: 181.6 mW), and the static drop is 0.083%
  on VPWR and 0.067% on VGND. Every SRAM port group meets its budget in
  both modes (``make sram-budgets``).
* Register banks and both ports of every SRAM are clocked through gates
  whose test enable is ``scan_en``, so ``scan_en`` must change only while
  ``clk`` is held low, and ``clk`` must stay low 14.452 ns at ss after the
  change on route-8 (specification, sections 7, 8.2 and 8.3). The chains
  hold 9,082 flops, six of 1,257, one of 1,254 and one of 286.
* 56 spare-cell groups lie in the band on a grid of 4 rows by 14 columns,
  each with two ``sky130_fd_sc_hd__inv_2``, two ``nand2_2``, two
  ``nor2_2``, one ``mux2_1``, one ``sdfxtp_1`` and one ``conb_1``, 504 cells
  in all. Their inputs are tied to the group's ``spare_G_tie_low`` and
  their outputs are open. ``make spare-check`` lists each kind and each
  group's centre from a database. A metal-only fix clears dont_touch on
  what it rewires, moves the inputs it needs from the tie net to function
  nets, and connects the output. A fix that uses the flop moves its CLK to
  a leaf net with room for one more sink and its path is timed again at
  both corners. The flop has no reset and is on no scan chain.
