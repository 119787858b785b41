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
2,826.210 x 1,890.805 um, and the core lies 10.1 to 11.3 um inside the
edges (run route-13). Signals use met1 to met4, and met5 carries only the
block's supply straps. The ports and their behaviour are given in the
interface datasheet, section 2. The changes toward release 1.1 are built
by run route-13, whose sign-off passed, but release 1.1 is not cut yet
(section 10).

The figures in these notes come from run route-13, measured on its final
database and on the views that the views stage of the flow writes from it,
unless a section names another run. Route-13 keeps the macro rows, pin edges
and power grid of release 1.0.1, but its outline was derived again at 46%
from its own netlist and spare cells (specification, section 9.1). The core
is 2,806.00 x 1,868.64 um, against 2,822.10 x 1,879.52 um on run route-6,
which built release 1.0.1, so every pin has moved (section 2.1). Paths
through the SRAMs rest on the macro's typical-only timing view and are
estimates.

Global route places a ``sky130_fd_sc_hd__buf_8`` at the sink of each long
net with one sink that would otherwise take ten or more antenna diodes,
because met4 is the top signal layer and leaves no layer above such a run
for a jumper (specification, section 9.3). Route-13 holds 228 of these
buffers, named ``antenna_buffer_N``.

1.1 SRAM timing
---------------

The ten macros are timed from the typical view of
``sky130_sram_1kbyte_1rw1r_32x256_8``. The SDC of both modes scales their
cell delays by a late derate of 1.79 and an early derate of 0.66, and their
setup times by the late derate, as derived in the specification, section 7.
The early factor reaches the hold checks as 0.019 ns of extra hold
uncertainty at the macro clock pins, for the reason given in that section.
Their setup uncertainty is the block's 0.35 ns.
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

Each macro clock pin is driven by a clone of its port's clock gate
(section 3.2). On the route-13 layout the loaded read delay from clk1 to
dout1 is 0.600 to 0.660 ns at ss. Each read leaves the macro after the
falling edge of clk and is captured at the next rising edge, so it has half
a period (6.154 ns) for the macro and the wire to its capture register.

Table 1.2 gives the budget of each macro port group at ss_100C_1v60 in
mode func, from ``make sram-budgets`` on the route-13 database with its ss
parasitics. The budget of dout1 is the largest clock-to-dout delay at which
every read capture from that macro still meets setup, which is the delay in
use plus the worst slack of the paths from those pins. The budget of an
input group is the largest setup time at which every write or read through
it still meets setup, which is the setup time in use (0.184 ns) plus the
worst slack at those pins. Port 0 only writes, so dout0 is left open, web0
is tied low and wmask0 is tied high, and none of them has a path.

.. table:: Table 1.2 SRAM port budgets at ss, mode func, route-13

   ============================ ======= ======= ======= ======= ======= =======
   Macro                        dout1   addr1   csb1    addr0   din0    csb0
                                (ns)    (ns)    (ns)    (ns)    (ns)    (ns)
   ============================ ======= ======= ======= ======= ======= =======
   u_sample_buffer.g_macro[0]   4.502   6.682   9.865   6.273   8.858   6.165
   u_sample_buffer.g_macro[1]   5.210   7.739   10.369  7.195   8.067   6.685
   u_sample_buffer.g_macro[2]   5.090   8.244   10.426  7.645   7.436   6.629
   u_sample_buffer.g_macro[3]   5.034   8.504   9.644   8.689   6.659   8.136
   u_sample_buffer.g_macro[4]   3.579   5.882   9.688   5.143   8.628   6.068
   u_sample_buffer.g_macro[5]   4.621   7.008   10.364  6.186   7.915   6.576
   u_sample_buffer.g_macro[6]   4.563   7.938   10.348  6.443   7.007   6.265
   u_sample_buffer.g_macro[7]   4.862   8.559   9.793   8.607   6.174   7.403
   u_metric_buffer.g_macro[0]   5.359   8.849   9.524   5.407   5.755   8.638
   u_metric_buffer.g_macro[1]   5.399   8.818   8.555   4.310   6.309   8.090
   ============================ ======= ======= ======= ======= ======= =======

The instances are named ``<macro>.u_sram.u_macro``. The smallest budgets
are 3.579 ns at dout1 of sample buffer macro 4, where 0.654 ns is in use,
and 4.310 ns at addr0 of metric buffer macro 1, where 0.184 ns is in use.
On route-6 they were 3.677 ns and 4.759 ns at the same pins. A view
characterized at ss would have to give a longer read delay or setup time
than these before any path through the macros failed. In scan shift (40 ns)
every budget is at least 13.9 ns larger than in functional operation. These
figures rest on the scaled typical view and are estimates.

2. Pins and port budgets
========================

2.1 Placement
-------------

Pins are placed by the floorplan script on the middle of three edges, and
none is on the north edge. Table 2.1 gives the sides, layers and positions
(route-13, from its abstract). Positions are pin centres, measured
from the die origin at the south-west corner.

.. table:: Table 2.1 Pins by side

   ======= ====== ===== ====================================== ======================
   Side    Layer  Pins  Ports                                  Position (um)
   ======= ====== ===== ====================================== ======================
   west    met3   38    sample_valid, sample_ready,            y 919.7 to 970.0
                        sample_data[35:0]
   east    met3   39    report_valid, report_ready,            y 919.7 to 971.4
                        report_data[31:0], report_first,
                        ring_in, ring_shift, ring_load,
                        ring_out
   south   met2   22    clk, rst_n, clk_ring, rst_ring_n,      x 1,663.1 to 1,692.1
                        scan_mode, scan_en, scan_in[7:0],
                        scan_out[7:0]
   west,   met5   2     VPWR, VGND                             section 4
   east
   ======= ====== ===== ====================================== ======================

The west and east pins keep their 1.36 um pitch and the south pins their
1.38 um pitch. The west and east pins are in the order of release 1.0.1,
each 5.44 um lower. The south pins are in another order, over a range
8.28 um further west (route-6: y 925.1 to 975.5 um west, y 925.1 to
976.8 um east, x 1,671.4 to 1,700.4 um south). No signal pin keeps its
position, so each pin must be taken from the abstract of this release.

The macro rows leave a band from y = 458.9 to 1,431.6 um between them. The
west and east pins lie within 27 um of its middle (y = 945.2 um), so the
sample and report buses enter the logic without crossing a macro. The south
pins sit in the macro gap that is nearest to the centre of the register
mass (the third gap from the west, between x = 1,652.8 and 1,713.0 um), so
the clock trunk runs straight up into the band.

``make views-check`` compares the abstract with the placed pins, and on
route-13 it reported the following:

.. code-block:: text

   views: pass size           abstract 2826.21 x 1890.805 um, die 2826.210 x 1890.805 um
   views: pass pins           101 ports, each with a LEF pin on its layer and edge
   views: note sides            22 signal pins on the south met2
   views: note sides            39 signal pins on the east met3
   views: note sides            38 signal pins on the west met3
   views: pass obstruction    met1 blocked over the block
   views: pass obstruction    met2 blocked over the block
   views: pass obstruction    met3 blocked over the block
   views: pass obstruction    met4 blocked over the block
   views: pass obstruction    met5 blocked over 72 strap shapes, none wider than 3.20 um
   views: abstract agrees with the placed pins

2.2 Budgets
-----------

Table 2.2 gives the budgets of the functional mode. Every input is driven by
a ``sky130_fd_sc_hd__buf_2`` and every output sees 25 fF. Input and output
delays count from the mean arrival of the port's clock at the block's
registers, so the chip's launching and capturing registers must be balanced
to that arrival (section 3.1).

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
each input from a cell of its own and times that cell's delay itself. That
cell is a ``sky130_fd_sc_hd__buf_2`` on every data input, as the budgets
assume, and a ``sky130_fd_sc_hd__clkbuf_8`` leaf of its tree on ``clk`` and
``clk_ring`` (section 3). The models count from the pins without these
cells' delay. The clock arcs are timed with the edge that the leaf gives the
clock pins, and the input constraints with the buf_2 driving each data
pin's wire, with the buf_2's delay to the pin taken out again. The chip's
registers that launch the block's inputs and capture its outputs are
balanced to the mean arrival of section 2.2, and the chip's own derates
apply to them.

The setup and hold constraints of the inputs carry the block's derates,
because no cell derate of the chip reaches a constraint arc. The
clock-to-output delays are nominal, and the chip derates them like the arcs
of any other cell, with the 5% that the specification sets at every level,
late for setup and early for hold. Note that write_timing_model times the
block with the SDC's derates set aside. The views stage therefore times the
setup and hold paths of every input again, with the derates and without, and
adds the difference to the written constraint. The figure without derates
must equal the written one, or the stage stops. On route-13 the difference
is largest on the setup of sample_data[33] at every corner, with 0.410 ns
at ss, 0.213 ns at tt and 0.135 ns at ff.

The driver's waveform sets the slews along a pin's wire, so the views stage
keeps the data inputs' driving cells while write_timing_model runs, and
each input constraint then loses the driver's share. That share is the
difference between the arrival that the driver and an edge at the pin give
the cells that the pin drives, the least for setup and the largest for
hold. With an edge at the pin in place of the driver, the slew degraded
along the wire a second time. On the first views of route-6 the ss model
therefore read the hold of sample_data[32], which reaches its first cell
over 0.10 pF, 29 ps kinder than flat timing.

Table 2.3 gives the worst margin that the models leave each interface
against the budgets, with the chip's drivers and registers applied as above,
and the block's flat slack beside it (route-13, ``make views-check``). Setup
is taken at ss_100C_1v60 and hold at ff_n40C_1v95. Flat slack is timed on
the functional SDC of the views, with its driving cells. The last column
gives the largest amount by which a model margin exceeds the flat slack of
the same port, at any of the three corners.

.. table:: Table 2.3 Interface margins of route-13

   =================== ============ ============ ============ ============ ============
   Ports               Setup model  Setup flat   Hold model   Hold flat    Model over
                       at ss (ns)   at ss (ns)   at ff (ns)   at ff (ns)   flat (ns)
   =================== ============ ============ ============ ============ ============
   sample_data         0.295        0.294        0.376        0.376        +0.001
   sample_valid        0.774        0.772        0.474        0.474        +0.001
   report_ready        1.046        1.044        0.228        0.229        +0.002
   sample_ready        2.151        2.436        0.760        0.870        -0.105
   report_valid        2.673        2.958        0.605        0.715        -0.104
   report_data         4.207        4.495        0.105        0.217        -0.105
   report_first        4.212        4.500        0.193        0.305        -0.106
   ring_in             52.360       52.351       0.264        0.265        +0.009
   ring_shift          48.678       48.668       0.372        0.373        +0.009
   ring_load           48.894       48.885       0.315        0.316        +0.009
   ring_out            52.463       52.644       0.431        0.500        -0.065
   =================== ============ ============ ============ ============ ============

``make views-check`` compares every port at ss, tt and ff, and it fails when
a model margin exceeds the flat slack of its port by more than 0.020 ns. It
places the chip's edge at each pin where flat timing has it, at the first
cells behind the pin less the wire delay that the model carries to them.
On route-13 every port passed at every corner, the scan ports included, and
the check closed with these lines:

.. code-block:: text

   views: note ss  flat             the model's margins exceed flat timing by at most 0.009 ns (ring_shift setup), limit 0.020 ns
   views: the ss model agrees with flat timing and the functional budgets
   views: note tt  flat             the model's margins exceed flat timing by at most 0.002 ns (ring_in setup), limit 0.020 ns
   views: the tt model agrees with flat timing and the functional budgets
   views: note ff  flat             the model's margins exceed flat timing by at most 0.001 ns (ring_in setup), limit 0.020 ns
   views: the ff model agrees with flat timing and the functional budgets

No model margin exceeds the flat slack of its port by more than 9 ps at
ss, 2 ps at tt or 1 ps at ff, against the check's limit of 20 ps. At the
inputs the models follow flat timing within 10 ps either way. At the
outputs they lie 0.18 to 0.30 ns below flat timing at ss and 0.06 to
0.11 ns below it at ff. Flat timing captures an output at the reference
register's late clock arrival for setup and at its early arrival for hold,
while the models take the chip's capturing register at its early arrival for
setup and its late arrival for hold. The smallest margins are 0.295 ns of
setup at sample_data (ss) and 0.105 ns of hold at report_data (ff), against
0.887 ns and 0.112 ns on route-6. The macro caveat of section 3.1 applies
to every figure in this table.

3. Clocks
=========

The core clock ``clk`` (12.307 ns, 81.25 MHz) is shared with the TRX front
end and the channel decoder without resynchronization, so the block's
insertion delay must balance with theirs. The block's limits are 3.5 ns of
insertion delay and 0.6 ns of skew at ss. ``clk_ring`` (100 ns) is
asynchronous to ``clk`` and has one root buffer at its pin. ``clk_ring`` may
be held in either phase. The core keeps the configuration that it last
copied, and after a core reset it copies the ring's registers as they stand.

The chip drives both clock pins from a ``sky130_fd_sc_hd__clkbuf_8`` leaf of
its tree. The leaf's delay and derates belong to the chip's tree, and the
timing models count their clock arcs from the pin with the leaf's edge.

3.1 Insertion delay
-------------------

Table 3.1 gives the insertion delay of ``clk`` from the block's pin to its
sinks, the 8,946 flip-flop and macro clock pins, for the rising edge
(route-13). The clock check rows come from the project's clock check on the
extracted layout, with the SPEF of the views, which the kit's rules give for
each corner (``make clock-check``, with ``CHECK_CORNER`` set to tt or ff for
those rows). It takes the clock pins as driven by a
``sky130_fd_sc_hd__clkbuf_8``, as the functional SDC sets them, and applies
the 5% derates, with the corner's cell Liberty, one corner per session.
The model rows are the clock tree paths that the timing models carry. They
are nominal and start at the pin with the leaf's edge, without the leaf's
delay.

.. table:: Table 3.1 Core clock insertion delay of route-13

   =============== ============= =========== =========== =========== ===========
   Corner          Source        Mean (ns)   Min (ns)    Max (ns)    Skew (ns)
   =============== ============= =========== =========== =========== ===========
   ss_100C_1v60    clock check   3.077       2.792       3.327       0.535
   tt_025C_1v80    clock check   1.720       1.566       1.868       0.302
   ff_n40C_1v95    clock check   1.135       1.034       1.230       0.196
   ss_100C_1v60    timing model              2.518       3.027       0.510
   tt_025C_1v80    timing model              1.403       1.690       0.288
   ff_n40C_1v95    timing model              0.920       1.106       0.187
   =============== ============= =========== =========== =========== ===========

At ss the clock check passes both limits, with 0.173 ns to spare on the
insertion delay and 0.065 ns on the skew. Its latest sink is an equalizer
flip-flop (``u_equalizer.decision[467]``) at 3.327 ns, and its earliest a
sample buffer capture flip-flop (``u_sample_buffer.capture[139]``) at
2.792 ns. Release 1.0.1 had 3.189 ns of insertion delay and 0.508 ns of
skew at ss (route-6), so the chip's balancing of ``clk`` must be taken
again from Table 3.1. The check and the models differ by 0.27 to 0.30 ns at
ss, 0.16 to 0.18 ns at tt and 0.11 to 0.12 ns at ff. The difference is the
leaf's delay, which the models leave to the chip, and the 5% late derate of
the check's arrivals. The macro clock pins load the tree with the
capacitance of the macro's typical view at every corner. The ``clk_ring``
tree paths of the models are 1.335 to 1.587 ns at ss, 0.736 to 0.878 ns at
tt and 0.480 to 0.573 ns at ff.

3.2 Clock gates
---------------

Registers of eight or more flops that share an enable are clocked through a
``sky130_fd_sc_hd__sdlclkp`` gate that synthesis inserts in place of their
hold multiplexers (specification, section 8.3). Each port of every SRAM is
clocked through a gate of its own in the macro wrapper, whose enable is the
port select OR the select of the cycle before, so that every access is
followed by one edge with the port deselected (specification, section 7).
The register ring's banks keep their hold multiplexers, so every gate is on
``clk`` and none on ``clk_ring``. Every gate takes ``scan_en`` on its test
enable (section 7). The tree copies each gate at its sinks as clones, which
a branch drives in place of a leaf, so gated and free sinks have the same
depth. A clone whose estimated load is 9 fF or less is a
``sky130_fd_sc_hd__sdlclkp_1``, unless it clocks an SRAM port, and every
other clone an ``sdlclkp_4``. Table 3.2 gives the gates of route-13 from
its synthesis and its routed database, beside those of release 1.0.1.

.. table:: Table 3.2 Clock gates

   ============================================ ======== ========
   Gates                                        route-13 route-6
   ============================================ ======== ========
   unit gates (three lanes, estimator,          5        5
   equalizer)
   register bank gates from synthesis           93       none
   SRAM port gates                              20       none
   gate clones at the leaves of clk             1,943    1,184
   of them sdlclkp_1                            386      none
   ============================================ ======== ========

The gates set no timing that the chip must meet beyond the insertion delay
and skew of section 3.1 and the rule on ``scan_en`` of section 7.

4. Power grid
=============

The block's supplies VPWR and VGND are met5 straps that run horizontally
across the whole die and end at the west and east edges, where each strap
end is a pin. Inside, the straps join met4 vertical straps (1.6 um wide,
54.4 um pitch), which feed the met1 rails (0.48 um), and they cross the
macros and join their met4 supply rings. The floorplan script sets the met5
straps to 3.2 um at a 54.4 um pitch, offset by half a pitch from the core
edge. Table 4.1 gives the straps (route-13, from its abstract).

.. table:: Table 4.1 met5 supply straps

   ====== ======= ============ ============ ==============================
   Net    Straps  Width (um)   Pitch (um)   Centre of the first strap (um)
   ====== ======= ============ ============ ==============================
   VGND   34      3.2          54.4         y 38.08
   VPWR   34      3.2          54.4         y 65.28
   ====== ======= ============ ============ ==============================

The nets alternate every 27.2 um. The chip's grid must meet every strap at
both edges on met5, on the same y, because the block has no supply pin
on any other layer or edge. Two further met5 shapes reach neither edge and
take no connection from the chip. The VPWR pin holds a 1.6 um shape at
y = 32.3 um (x = 63.7 to 2,785.3 um, open from x = 228.5 to 230.1 um), and
the VGND pin a 3.2 um shape at y = 1,847.9 um (x = 36.5 to 2,758.1 um, open
from x = 310.1 to 311.7 um). Met5 is free between the straps, and the
abstract blocks it over the 72 strap shapes only.

The IR-drop limit is shared between the levels, because the drop in the
chip grid up to the block's edge and the drop inside the block add. The
block takes 3% of the supply as static drop on each rail, from its met5 pins
to any cell or macro pin, with 12 mW for each SRAM (120 mW for the ten). The
chip grid must hold its own drop at the block's edge within what is left of
the chip's total budget after those 3%. Table 4.2 gives the figures of the
sign-off's power and ir checks, at tt on the testbench's sustained workload.
On route-13 that workload selects every timeslot of every carrier (slot
masks 0xFF), four searches a timeslot. The route-6 figures come from a
workload that selected every other timeslot of every carrier (slot masks
0x55), two searches a timeslot on average. Each drop is taken with the
power of the same run. The figures take the SRAMs at 12 mW each and are
estimates.

.. table:: Table 4.2 Power and static drop

   ============================ ================================ ================================
   Quantity                     route-13                         route-6
   ============================ ================================ ================================
   block power                  151.7 mW at four searches a      181.6 mW at two searches a
                                timeslot                         timeslot
   of it the ten SRAMs          120.6 mW at four searches a
                                timeslot
   of it the clock network      20.6 mW at four searches a
                                timeslot
   worst static drop            1.49 mV (0.083%) on VPWR, at     1.90 mV (0.106%)
                                sample buffer macro 2
   worst static drop on VGND    1.31 mV (0.073%), at sample
                                buffer macro 6
   ============================ ================================ ================================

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
configuration as it was. A ring reset returns the ring's registers to their
defaults, and the core keeps the configuration that it last copied until
the ring's own load after the release, then takes the defaults within 6 clk
cycles. The core captures its status counters when it sees the ring reset,
so the first readback after it shows the counters at the reset. After
power-up the ring holds its defaults, so the block runs without any ring
access. In test mode
(``scan_mode`` high) the synchronizers are bypassed and both resets act
directly.

The four-state reset simulation (``make reset-sim``) ran route-13's netlist
of the views for 2,017 clk and 246 clk_ring cycles after the resets. It
checked the control outputs (``sample_ready``, ``report_valid``,
``report_first``, ``report_data`` while valid and ``ring_out``) at both
edges of their clocks, 4,525 edges in all, and none was unknown.
``sample_ready`` was high at the fourth rising edge of clk after ``rst_n``
rose.

6. Register ring
================

The block is one segment of the chip's daisy-chained register ring. Its
``ring_in`` takes the ``ring_out`` of the segment before it, and its
``ring_out`` feeds the segment after it. The host drives ``ring_shift`` and
``ring_load`` of every segment at the same clk_ring edge. The segment is
N = 109 + 16 H bits long, which is 157 bits at the three hypotheses built,
and ``ring_out`` is the output of the segment's bit-0 flip-flop. The block
therefore adds one register stage and 157 shift cycles to the chain.
A host that reaches a field of this block must shift past every segment
between it and the end of the chain, and then past the lower bits of this
segment. The status fields (bits 31:0) leave first. The field map is in the
interface datasheet, section 4.

7. Scan
=======

``scan_mode`` high selects test mode and ``scan_en`` high shifts the chains,
which are stitched by location after placement. ``scan_en`` also opens
every clock gate (section 3.2), and neither sign-off mode times its change
at the gates, so ``scan_en`` must change only while ``clk`` is held low.
After a change ``clk`` must stay low for 14.613 ns at ss, until ``scan_en``
has settled at every gate and flop with its setup (route-13,
``make scan-enable-check``). This fits in the 20 ns low phase of the
25 MHz shift clock. A capture cycle is taken with ``scan_mode`` high and
``scan_en`` low, and in it every gate follows its functional enable. In
shift the macros read and write the rows that the shifted state addresses.
In functional operation ``scan_mode`` and ``scan_en`` must be low.

Table 7.1 gives the chains as the scan shift simulation traced them on
route-13's netlist of the views, 9,212 flip-flops in all, so one load takes
1,276 shift cycles (51.0 us at 25 MHz).

.. table:: Table 7.1 Scan chains

   ========= ========== ============== ============================
   Chain     Clock      Flops          Ports
   ========= ========== ============== ============================
   0 to 5    clk        1,276 each     scan_in[k], scan_out[k]
   6         clk        1,270          scan_in[6], scan_out[6]
   7         clk_ring   286            scan_in[7], scan_out[7]
   ========= ========== ============== ============================

Every chain starts and ends at the south pins. The simulation shifted
512 bits through each of chains 0 to 5, 518 through chain 6 and 1,502
through chain 7, and every bit arrived. The 56 spare flip-flops of
section 8 have their clock and scan enable tied and are on no chain.
Release 1.0.1 had seven chains of 1,255 flops on clk and one of 286 on
clk_ring (route-6).

8. Spare cells
==============

The band between the macro rows holds 56 groups of spare cells for fixes in
metal only, 504 cells in all. Table 8.1 gives a group.

.. table:: Table 8.1 Spare cell group

   ============================== =======
   Cell                           Count
   ============================== =======
   sky130_fd_sc_hd__inv_2         2
   sky130_fd_sc_hd__nand2_2       2
   sky130_fd_sc_hd__nor2_2        2
   sky130_fd_sc_hd__mux2_1        1
   sky130_fd_sc_hd__sdfxtp_1      1
   sky130_fd_sc_hd__conb_1        1
   ============================== =======

The groups stand on a grid of 4 rows and 14 columns, with their centres in
rows at about y = 588, 828, 1,064 and 1,303 um and in columns about
200 um apart from x = 110 to 2,716 um (route-13). Every input is tied to
the low output of the group's own ``conb_1``, and every output is left open.
The cells are named ``spare_G_KIND_I`` (``spare_12_nand2_0``), the tie cell
``spare_G_tie`` and its net ``spare_G_tie_low``, so that a query on
``spare_*`` finds them. They are marked dont_touch, and they are in both
netlists and the GDS of the views. ``make spare-check`` lists each kind and
each group's centre from a database, and on route-13's final database it
closed with this line:

.. code-block:: text

   spares: 56 groups, 504 cells, 4134.0 um2, outputs open and inputs tied

A fix in metal only clears dont_touch on what it rewires, moves the inputs
it needs from the tie net to function nets, and connects the output. The
spare flop's clock is tied, so it loads no leaf of the tree. A fix that
uses the flop moves its CLK pin to a leaf net with room for one more sink,
and its paths must then be timed again at ss and ff. The flop has no reset
and is on no scan chain.

9. Hand-off views
=================

``make views`` writes the views from the final database into
``build/kottayam_abd/views``, and ``make gds`` writes the GDS beside the
database. Table 9.1 lists the views. The LEF, Liberty and SDC files are also
committed in ``views/``, and the sign-off compares them with a fresh build.

.. table:: Table 9.1 Hand-off views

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

10. Release
===========

Release 1.1 is not cut, because its function cell area target is missed.
Main is signed off on run route-13, which built commit 1c4f205 from a clean
clone with build/ a link to an empty folder, at eight threads. Its views
are committed on main (commit 83e3cc7), and the sign-off ran on that commit
with every stage kept. The release notes (Kottayam-ABD release notes,
section 1) name each release by tag and by commit, because a checkout can
come without tags.

10.1 Sign-off
-------------

The sign-off of route-13 passed:

.. code-block:: text

   SIGNOFF PASS kottayam_abd: 30 passed; not applicable: lock, frozen, levels, record

Lock has nothing to compare in a clean clone. Among the checks that passed
are bench (16 of 16), crossings, equiv, rtl, gatesim (24 of 24), drc, lvs
(10 of 10), antenna, routing, power, ir, clocks and faults (5 of 5). The
worst slacks of both modes are 0.073 ns of setup at ss, in func, and
0.029 ns of hold at ff, in shift. The worst clock pin slew at tt is
132.64 ps against 150 ps. The bench measured 6,521 cycles for a search and
a sample read latency of 5 cycles.

The project's own checks of ``make signoff`` ran after the command on the
same build, and every one of them passed, with the figures of these notes.
Table 10.1 gives them. ``make signoff`` runs the SRAM budgets in func
only; ``make sram-budgets CHECK_MODE=shift`` on the same database passed as
well.

.. table:: Table 10.1 Project checks on route-13

   ============================ ================================================ ========
   Check                        Result                                           Section
   ============================ ================================================ ========
   floorplan and scan targets   46.06% at the start, every target held           1
   clock, ss                    insertion 3.327 ns, skew 0.535 ns                3.1
   SRAM budgets, func           every port group within its budget               1.1
   scan_en settling             clk held low 14.613 ns after a change (20 ns)    7
   spare cells                  56 groups, 504 cells, 4,134 um2                  8
   scan shift simulation        8 chains, 9,212 flops                            7
   four-state reset             4,525 edges, none unknown                        5
   views                        abstract agrees, models within 9 ps of flat      2.3
   ============================ ================================================ ========

10.2 Changes for the chip
-------------------------

Against release 1.0.1, main changes what the chip sees in these ways:

* the outline and every pin position, with a new pin order on the south
  side (sections 1 and 2.1);
* the insertion delay and skew of ``clk`` (section 3.1);
* the clock gates on register banks and SRAM ports, with the rule that
  ``scan_en`` changes only while ``clk`` is held low (sections 3.2 and 7);
* the scan chains, which now hold 9,212 flops and none of the spare flops
  (section 7);
* the spare cells (section 8);
* a ring reset leaves the core's configuration as it was until the ring's
  own load after the release, and the core captures its status counters
  at the ring reset (section 5).
* both SDC views set the block's setup uncertainty of 0.35 ns on the SRAM
  clock pins beside their hold uncertainty of 0.069 ns (section 1.1).

The port list and the budgets are those of release 1.0.1. The datasheets of
release 1.0.1 gave the ring segment as 173 bits, but the RTL of both builds
has three hypotheses, so the segment is 157 bits (section 6).

A clean checkout with build/ an empty link rebuilds every view with ``make
views`` and ``make signoff``. ``make stage-digests`` lists the SHA-256 of
every stage database (written as DEF), of the netlists, the SPEF, the views
and the GDS, so a chip team can compare its own rebuild with another. Run
route-14 built commit 1c4f205 beside route-13 at four threads, and both gave
the same 35 digests.

Release 1.0.1 is the tag ``v1.0.1`` on commit 0052925, and its design inputs
are those of commit a999ba0. Runs route-6 and route-7 built it and signed
it off, and run rebuild-1.0.1 rebuilt it on another machine with the same
result.
