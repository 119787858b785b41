.. ============================================================================
.. specification.rst  design, processing, floorplan and clocking
.. ============================================================================

===============================
Kottayam-ABD specification
===============================

1. Design
=========

Kottayam-ABD finds handover and random-access bursts from trains at up to
500 km/h, on four carriers, in cells that reach 90 km. It is one flat block,
``kottayam_abd``, on sky130hd at 81.25 MHz (300 clk cycles per symbol of
270.833 ksym/s), with ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros: eight
hold the sample buffers and two the metrics. The ports, ring fields, reports
and resets are defined in the Kottayam-ABD interface datasheet.

Samples are written into a circular buffer of 512 words per carrier. Each
search reads one timeslot's window several times. A bank of H Doppler
hypotheses (lanes) derotates the window, each lane with its own oscillator
and complex multiplier, and a correlator of 16 lag accumulators in each lane
matches the three access-burst synchronization sequences over 336
half-symbol lags. A metric byte per lag and lane goes to the metric memory.
A peak picker then chooses the lag, estimation passes at that lag choose the
hypothesis and sequence at full precision and give a 5-tap channel estimate,
and a 16-state trellis equalizer with a decision-directed frequency loop
demodulates the 36 data bits. H is 3 as built.

2. Burst format
===============

The access burst (3GPP TS 45.002, section 5.2.7) has 8 extended tail bits,
41 synchronization bits, 36 data bits, 3 tail bits and 68.25 guard symbols.
Bits are numbered n from the first synchronization bit, so the sync bits are
b(0) to b(40), the data bits b(41) to b(76) and the tail bits b(77) to b(79),
which are 0. Table 2.1 gives the three sequences, first bit first.

.. table:: Table 2.1 Synchronization sequences

   === ========== =============================================
   q   Name       b(0) to b(40)
   === ========== =============================================
   0   TS0 GSM    01001011011111111001100110101010001111000
   1   TS1 EGPRS  01010100111110001000011000101111001001101
   2   TS2 EGPRS  11101111001001110101011000001101101110111
   === ========== =============================================

The GMSK signal is taken in its linear (Laurent) form. Because GSM's
differential precoding cancels the running product of that form, the complex
symbol of bit n is c(n) = j^n (1 − 2 b(n)), up to a constant phase that the
channel estimate absorbs.

3. Window and lags
==================

A search of a timeslot with start S (the strobe word) uses the window base
B = S + 8 words. Half-symbol index m counts samples from B: word B + k holds
m = 2k (its first sample) and m = 2k + 1. Lag L (0 to 335) is the hypothesis
that sync bit n lies at m = L + 2n, so the lag in half symbols equals the
round-trip delay and lag 335 reaches 92.7 km. L = 2a + p, with parity p and
a from 0 to 167.

4. Signal processing
====================

All arithmetic is on two's complement integers. ``>>>`` is an arithmetic
shift right (rounding towards minus infinity). Complex values are written
(I, Q). The Python reference model follows this section bit for bit.

4.1 Oscillator and rotation
---------------------------

A phase is 20 bits, in units of 2^-20 cycle. The table index is the top
eight bits, k = θ[19:12]. COS(k) and SIN(k) are 511 cos(2πk/256) and
511 sin(2πk/256), each rounded to the nearest integer. Rotating a sample
x = (I, Q) by phase θ gives

* I' = (I × COS(k) + Q × SIN(k) + 256) >>> 9
* Q' = (Q × COS(k) − I × SIN(k) + 256) >>> 9

that is x × e^(−jφ). For 8-bit inputs, I' and Q' lie within ±181. With
θ = 0 the sample comes out unchanged.

Lane h rotates sample m by θ = (m × F(h)) mod 2^20, F(h) being its frequency
word. So every pass sees the same rotation for the same sample, and m may be
negative.

4.2 Correlation
---------------

The coefficient of sync bit k of sequence q is the conjugate of c(k), coded
as e(k) = (2 b(k) − k) mod 4, and the product x × j^e is (I, Q), (−Q, I),
(−I, −Q) or (Q, −I) for e = 0, 1, 2, 3. The correlation of lane h at lag L
for sequence q is

  R(h, q, L) = sum over k = 0..40 of x(L + 2k) × j^e(k)

with x the rotated samples of the lane. Each part is at most
41 x 181 = 7,421 in magnitude, so it fits in 15 bits and the energy
E = I² + Q² in 27 bits. The coefficient that accumulator i applies at pass
cycle t is split exactly as (−1)^b(t − i) × (−j)^t × j^i. The rotator's last
stage applies (−j)^t, a swap of I and Q on odd cycles with a sign, the sync
bit sets the sign of each add, and j^i is applied once to the finished sum.

4.3 Search passes
-----------------

The correlation runs as passes of one parity p, one block b of 16 lags
(a = 16b to 16b + 15) and one sequence q, in the order p = 0, 1, then
b = 0 to 10, then q = 0, 1, 2. A pass streams words B + 16b + t, half p, for
t = 0 to 55 (to 47 in block 10, which holds 8 lags), one sample a cycle to
every lane. Accumulator k takes the sample at cycle t with coefficient
e(t − k) for t − k from 0 to 40, so it starts at cycle k and ends at cycle
k + 40. Passes follow each other without a gap. The 22 blocks take
2 × 3 × (10 × 56 + 48) = 3,648 cycles.

4.4 Metric code and metric memory
---------------------------------

The metric code of an energy E is 0 for E = 0, and otherwise 8P + F, where
P = floor(log2 E) and F = floor(8E / 2^P) − 8 (the three bits below the
leading one, zero-filled when P is below 3). The code is at most 215. One
code step is 3/8 dB of energy on average, so 30 dB is 80 codes, and a
threshold of 135 or less leaves room for a near train 30 dB above it. For
each lag and lane the largest code over the three sequences is kept and
written to the metric memory (section 7).

4.5 Peak, detection and estimation
----------------------------------

The peak is the largest code over every lane and lag. Among equal codes the
smallest hypothesis wins, then parity 0 before 1, then the smallest a. A
burst is detected when the peak code is at or above the carrier's threshold.
Without a detection the search ends with a header alone.

With a detection at lag L = 2a + p, three estimation passes (q = 0, 1, 2)
run in every lane as search passes of parity p with a block that starts at
a − 2, so accumulators 0 to 4 give R(h, q, L + 2d) for d = −2 to 2. The
chosen pair (h*, q*) has the largest centre energy E of R(h, q, L). Among
equal energies the smaller q wins, then the smaller h. The channel taps are
H(d) = R(h*, q*, L + 2d).

4.6 Equalizer
-------------

The equalizer works on the on-time samples y(n) = x0(L + 2n), n = 39 to 77,
where x0 is the raw sample (not rotated by a lane). Its taps are
g(i) = T(H(i − 2)) × j^(2 − i) for i = 0 to 4, where T scales each part as
(25v + 512) >>> 10, close to v/41.

Step n first forms z(n) = rot(y(n), θ(n)) × j^(−n), the rotation of
section 4.1 followed by (I, Q), (Q, −I), (−I, −Q) or (−Q, I) for n mod 4 = 0,
1, 2, 3.

A state s (0 to 15) before step n holds the symbols of bits n + 1, n, n − 1
and n − 2 in its bits 0, 1, 2 and 3, a bit being 1 for b = 1 (symbol −1).
With the new bit u (bit n + 2), the branch from s goes to
s' = ((2s) + u) mod 16 and has the reference

  r(s, u) = g(0) A(u) + g(1) A(s[0]) + g(2) A(s[1]) + g(3) A(s[2]) + g(4) A(s[3])

with A(0) = +1 and A(1) = −1, and the branch metric

  BM(s, u) = 2 (z_I r_I + z_Q r_Q) − (r_I² + r_Q²).

Path metrics are 26 bits and wrap. Before step 39 every metric is 0. New
state s' has the predecessors p(v) = floor(s'/2) + 8v, v = 0, 1, with
candidates C(v) = M(p(v)) + BM(p(v), s'[0]) modulo 2^26. D = C(1) − C(0),
taken modulo 2^26 as a signed 26-bit value. The decision v is 1 when D > 0,
else 0, except at steps 39 to 42, where v is the known sync bit b(n − 2) of
sequence q*. The new metric is C(v), and \|D\| is kept as the step's margin.

The width follows from the bound of the branch metric. The parts of z lie
within ±181 (section 4.1). The parts of H lie within ±7,421 (section 4.2),
and T maps that to ±181, so the parts of r lie within 5 × 181 = 905. Because
BM = \|z\|² − \|z − r\|², it lies between −2 × 181 × 905 × 2 − 2 × 905² =
−2,293,270 and 2 × 181² = 65,522, a range λ of 2,358,792. All metrics start
equal, and after k forced steps each is a sum of k branch metrics, so their
spread is at most 4λ after step 42 and at most (n − 38)λ after steps 43 to
45. From step 46 on, the four steps before are decided by the larger
candidate and every state is reached from the best state of four steps
earlier, so the spread stays within 4λ. \|D\| is at most the spread before the
step plus λ, which is largest at step 46 with 8λ = 18,870,336. The best-state
and final comparisons see at most 7λ. Modulo comparison is exact while
2^(w − 1) exceeds every such difference, and 2^24 < 8λ < 2^25 gives w = 26.
Every difference is then the true one, so decisions, margins, soft values and
the frequency loop are the same as with any wider metric. The bound is not
tight. The two predecessors of a state differ only in bit n − 2, so \|D\|
is at most the five branch differences in which that bit takes part, below
2^23, and 24 bits would already be exact. The 26-bit width keeps two bits
of margin over that.

After step 77 the final state f is 0 or 8 (the three tail bits are 0): 8 when
M(8) − M(0), as a signed 26-bit value, is above 0, else 0. The decision path
is traced back from f. Bit n − 2 of the burst, for n = 43 to 77, is the
decision v at step n on that path, and bit 76 is f[3].

The soft value of data bit n (41 to 76) has the magnitude
min(D' >>> 8, 126) + 1, where D' is the margin \|D\| at step n + 2 on the
decision path, or \|M(8) − M(0)\| for bit 76. It is negative for a bit of 1.

4.7 Frequency loop
------------------

The loop starts from θ(39) = ((L + 78) × F(h*)) mod 2^20 and
G(39) = F(h*). A frequency word is a signed 16-bit value, so G(39) always
fits the saturated 16-bit G. θ(39) is formed by shift and add over the nine
bits of L + 78 during the equalizer's setup. After the add-compare-select of step n, the best state s* is
found by taking states 0 to 15 in turn and replacing the best when the new
metric minus the best, as a signed 26-bit value, is above 0, so among equal
metrics the smallest state wins, whatever order the hardware forms the
states in. With v* the
decision into s*, r* = r(p(v*), s*[0]) and the phase error is
e = z_Q r*_I − z_I r*_Q. Then

* G(n + 1) = G(n) + ((64e) >>> ki_shift), saturated to 16 bits
* θ(n + 1) = (θ(n) + 2 G(n + 1) + ((64e) >>> kp_shift)) mod 2^20

The frequency field of the report is G(78).

5. Units
========

Each unit is one module in its own file. Table 5.1 lists them.

.. table:: Table 5.1 Units

   ==================== ===================================================================
   Unit                 Function
   ==================== ===================================================================
   abd_sample_in        input register, write indices, timeslot state, requests, guard
   abd_sample_buffer    eight SRAM wrappers, read capture registers, carrier and bank select
   abd_search_ctrl      request service, pass sequencing, read addresses, coefficients
   abd_sequence_rom     sync bits of the three sequences
   abd_hypothesis       one lane: abd_nco, abd_rotator, abd_correlator, abd_metric
   abd_metric_buffer    two SRAM wrappers, lane write queue, picker read port
   abd_peak_picker      largest code over lanes and lags, threshold compare
   abd_channel_est      full-precision choice of hypothesis and sequence, taps
   abd_equalizer        16-state trellis, traceback, soft values
   abd_freq_loop        equalizer oscillator, shared three-stage multiply-add for rotation,
                        branch energies and phase error, best state, loop filter
   abd_prefix_adder     Kogge-Stone adder of the add-compare-select difference and the
                        loop integral, mapped with a delay target in its own hierarchy
   abd_report           report words, 22-word buffer, report stream
   abd_ring             ring segment, configuration registers, crossing into clk
   wrappers             abd_sram_256x32, abd_clock_gate, abd_sync, abd_reset_sync
   ==================== ===================================================================

Every lane, the estimator and the equalizer has its own clock gate, an
``abd_clock_gate`` instance whose test enable is ``scan_en``. Register
banks under one enable get clock gates in synthesis (section 8.3).

Table 5.2 gives the standard cells of each unit at H = 3, before the
pipelining of the estimator and equalizer (run route-2, whose synthesis
mapped those two with a delay-oriented script that buffered and sized) and
after it (run route-3, every unit mapped for area). Taps, endcaps and fill
are not counted. Placed counts by unit exist for route-3 alone, because
route-2's netlist kept no unit in the names of its combinational cells, and
route-2's synthesis flattened the units from abd_report down into the top
level, whose 9,024 cells hold them.

.. table:: Table 5.2 Standard cells by unit

   ========================== ============ ============ ============ ==========
   Unit                       route-2      route-3      route-3      Flops
                              synthesized  synthesized  placed       route-3
   ========================== ============ ============ ============ ==========
   three lanes                27,169       25,842       25,842       3,284
   abd_equalizer with loop    23,778       14,633       14,643       2,987
   abd_channel_est            4,272        2,240        2,240        515
   abd_report                 ―            3,059        3,059        765
   abd_sample_in              ―            1,633        1,633        354
   abd_ring                   ―            1,177        1,178        446
   abd_search_ctrl            ―            842          843          276
   abd_sample_buffer          ―            470          510          274
   abd_peak_picker            ―            478          478          93
   abd_metric_buffer          ―            180          190          73
   other units, top level     9,024        58           63           4
   repair, port and macro     ―            ―            5,133        ―
   pin buffers
   total                      64,243       50,612       55,757       9,071
   ========================== ============ ============ ============ ==========

The requirements plan about 39,000 placed cells. The measured figure of
run route-3 is 55,757, and the specification takes it as the block's size
(the ceiling of 78,000 stands). The lanes take 46% of it: each lane holds
16 complex accumulators and the correlator's start and result lines (about
1,100 flops) and four 8 x 10 signed products, and the lanes are kept apart
so that each keeps its own copy of the broadcast sample register. The
equalizer takes 26%: its 2,987 flops hold the 16 path metrics of 26 bits,
the 560 decision bits of the traceback, the branch energy table and the
registers of the pipelined multiply-add and branch terms. Repair adds
4,263 cells on placed wires together with the port buffers, and every SRAM
signal pin has a buffer of its own (870). No function was cut and no cell was added
to reach a count.

6. Sample path and cycle budget
===============================

6.1 Sample path
---------------

The sample path has a fixed latency of five cycles from the read address
register to the correlator input register (table 6.1). The macros read
after the falling edge of the clock, so the read data has half a cycle to
reach its capture register, and that path carries no logic. The bank
select is one-hot, decoded from the registered address and delayed with it,
so it adds one AND-OR level to the carrier select and no cycle.

.. table:: Table 6.1 Sample path

   ====== ========================================== ====================================
   Edge   Register                                   Logic and wire in front of it
   ====== ========================================== ====================================
   0      read address, one-hot select, half         address generator
   1      SRAM input latch (port 1)                  address wire to the carrier's macros
   2      read capture, one per macro                none (falling-edge read)
   3      lane input, one copy per lane and one      8:1 one-hot select, half select,
          for the equalizer                          broadcast wire
   4      rotator products                           four 8 x 10 signed products
   5      correlator input                           sum and difference, rounding,
                                                     (−j)^t turn
   ====== ========================================== ====================================

6.2 Cycle budget
----------------

One search takes the steps of table 6.2. The bound of 8,000 cycles holds for
H from 3 to 5, because the lanes run in parallel and picking reads 84 words
for every two lanes. Each equalizer step waits for the phase error of the step
before it (section 4.7), so the steps cannot overlap. The equalizer shares one
multiply-add unit between the rotation, the branch references and the phase
error, and takes 31 cycles a step (table 6.3).

.. table:: Table 6.2 Cycle budget of one search (H = 3)

   ================================================== ========
   Step                                               Cycles
   ================================================== ========
   correlation passes                                 3,648
   pipeline fill and metric drain                     about 20
   peak picking, 84 x ceil(H/2) words                 about 180
   estimation passes, 3 x 45                          about 140
   taps                                               8
   equalization, 2 passes of 39 steps of 31 cycles    2,418
   equalizer setup and traceback                      about 90
   report, 11 words                                   12
   total against 8,000                                about 6,520
   ================================================== ========

The equalizer runs its 39 steps twice. The first pass stores the decisions
and traces the decision path back. The second pass starts again from the
same θ(39), G(39) and zero metrics, so it repeats the first step for step,
and keeps the margin \|D\| of each step on that path, which gives the soft
values without storing the margins of every state. G(78) is the same in
both passes.

A winning estimation pass is loaded into the tap registers in the cycle after
its last tap, and the taps are then scaled in six steps as a ring through one
scaling register.

Every register-to-register path of the equalizer and the frequency loop is
held to about 8.5 ns of logic at ss, which leaves the rest of the 12.307 ns
period for clock-to-output, setup, wires, 0.35 ns of uncertainty and the 5%
derates, so a step is a chain of short stages. The branch metric is formed
from the tap correlations t(i) = z_I g_I(i) + z_Q g_Q(i), i = 0 to 4, as
BM(s, u) = 2 Σ A(bit i of the branch) t(i) − (r_I² + r_Q²), with the bits of
section 4.6. The
multiply-add has three: the operands, including z and the branch reference,
are registered first, the two products a cycle later, and the sum with the
rounding constant a cycle after that. Each add of the branch terms takes at
most two operands. The sums that hold for a whole step (±2t(1) ± 2t(2) and
±2t(4) ± 2t(0)) are formed once, so the correlations are taken in the order
t(0), t(4), t(1), t(2), t(3). The branch reference of every pair is formed
before the pair is compared with the best state, so that the comparison
only selects it. The loop filter registers the shifted error, then
G(n) + ((64e) >>> ki_shift), then the saturated G(n + 1) with the increment
2G(n + 1) + ((64e) >>> kp_shift), so that the oscillator advance is a single
add. The 27-bit integral add is an ``abd_prefix_adder`` instance.

The add-compare-select of a butterfly takes the registered old metrics and
branch terms and forms the new metrics in one cycle, and the metric
recursion closes once a step. They are written to the metric
registers from its output register a cycle later, so a butterfly whose old
metrics are read in slot j writes its new ones at the end of slot j + 2. In
the butterfly order 0, 4, 1, 2, 5, 3, 6, 7 only the new M(3) would be
written before its old value is read, so it waits one slot in a holding
register. Table 6.3 gives the phases of a step.

.. table:: Table 6.3 Phases of an equalizer step

   ========= ==========================================================
   Phase     Work
   ========= ==========================================================
   0         oscillator advance to θ(n) (section 4.7)
   1, 2      rotation operands (I' then Q'), sums in phases 3 and 4
   5 to 9    tap correlation operands (t0, t4, t1, t2, t3), sums in
             phases 7 to 11
   9, 11     sums of a step (t0 with t4, then t1 with t2)
   11 to 18  energy table reads, one butterfly a cycle
   12 to 19  partial branch terms
   13 to 20  branch terms and old metric reads
   14 to 21  add-compare-select
   15 to 22  metric writes and pair fold of the best-state search
   16 to 23  branch reference of each pair
   17 to 24  best state and its reference
   23        soft value of the step (second pass)
   25 to 27  phase error operands, products and sum
   28 to 30  loop filter: shifted error, integral, G(n + 1) and increment
   ========= ==========================================================

The workload run of the testbench measures the search time at the ports
(interface datasheet, section 3.4); the runs record gives the figure.

7. Memories
===========

Port 0 of every macro writes and port 1 reads, so writes never stall a
search.

Each port is clocked through its own ``abd_clock_gate`` in the macro
wrapper, with the port's select (write enable for clk0, read enable for
clk1) OR the select of the cycle before on GATE, and ``scan_en`` on the
test enable. The macro keeps a selected port's word line open while its
clock is low, so every access is followed by one edge with the port
deselected, which closes it. The registered selects are cleared by the
core reset. The macro's view gives
each clock pin 9.59 pJ on every edge whether or not the port is selected,
which came to 3.12 mW a macro and 31.2 mW in all on run route-6, before the
gates, on its workload of two searches a timeslot. On the workload test at four searches a timeslot, the read ports of
the sample macros are selected in 2.2 to 3.4% of the cycles, their write
ports in 0.15 to 0.17%, and the ports of the metric macros in 0.5 to 1.0%
(``make select-duty``).
These figures rest on the typical view, whose deselected energy is not
characterized, and are estimates. The IR analysis keeps 12 mW for each
SRAM.
A port whose select is high sees the same edge as before, since the select
is set up to that edge, so the macro does the same work in the same cycle.
Between reads the kit's model no longer drives dout1 unknown after each
edge but holds the last word. The words taken from dout1 are used only in
the cycle after a read of that macro (the sample buffer masks the others
with its captured select), so no output changes.
The tree gives each of the 20 port gates one clone at its macro clock
pin, at the leaf level (section 8.1). scan_en must change only while clk
is held low (section 8.2), and in shift the macros read and write the rows
that the shifted state addresses, as they did with a free clock.

The macro has a typical Liberty view only (tt, 1.80 V, 25 C). Its delays and
timing checks are taken to ss and ff by the ratio of the kit's
standard-cell delays between the corners, as measured on this block. The
measure is the mean insertion delay of the core clock tree, which the clock
check gave on run route-5 as 3.118 ns at ss, 1.743 ns at tt and 1.152 ns at
ff. The SDC of both modes therefore sets a late derate of 1.79
(3.118 / 1.743) and an early derate of 0.66 (1.152 / 1.743) on the macros'
cell delays, and the late derate on their setup checks. On the macros these
replace the block's 5% cell derate. The timer applies both factors at every
corner, so setup at ff and hold at ss are judged with the same factors as
setup at ss and hold at ff. The read delay from clk1 to dout1 of 0.339 to
0.484 ns in the view becomes 0.607 to 0.866 ns late and 0.224 to 0.319 ns
early, and the setup time of 0.103 ns becomes 0.184 ns.

The early factor takes the view's hold time of −0.056 ns to −0.037 ns, which
is 0.019 ns harsher. The sign-off reads any early check derate below 1 as
kinder, so the SDC adds those 0.019 ns to the hold uncertainty of the macro
clock pins (0.069 ns against the block's 0.05 ns) and takes the hold time
itself as the view gives it. Every hold check at a macro input then has the
required time that the derate would give. An uncertainty set on a pin
replaces its clock's for both checks, so the macro clock pins also carry the
block's setup uncertainty of 0.35 ns. The scaling stands in for a
characterized view, so figures that rest on it remain estimates.

.. table:: Table 7.1 Memory map

   ============== ============================= ==================================================
   Macros         Content                       Address
   ============== ============================= ==================================================
   sample 0 to 7  512 words for each carrier    carrier c uses macros 2c and 2c + 1; word index
                                                i goes to macro 2c + i[8], row i[7:0]
   metric 0, 1    one byte per lag and lane     lane h in macro h mod 2, row
                                                (h div 2) x 84 + p x 42 + a div 4, byte a mod 4
   ============== ============================= ==================================================

Five lanes need 252 rows of metric macro 0, which fits in 256.

8. Clocks, resets and modes
===========================

Table 8.1 gives the two sign-off modes.

.. table:: Table 8.1 Modes

   ====== =========== =========== ==========================================
   Mode   clk         clk_ring    Held by case analysis
   ====== =========== =========== ==========================================
   func   12.307 ns   100 ns      scan_mode = 0, scan_en = 0
   shift  40 ns       40 ns       scan_mode = 1, scan_en = 1
   ====== =========== =========== ==========================================

The ring's configuration reaches the core as a qualified crossing. A load
toggles a flag that an ``abd_sync`` brings into clk. The core samples the
registers every cycle until the synchronized toggle arrives and keeps the
sample taken at that edge. The ring changed them at least a clk cycle before,
because the crossing's delay is bounded to one clk period, and holds them
until the next load. A second ``abd_sync`` brings the ring domain's reset
into clk. The sample becomes the core's copy two cycles later, and only if
that synchronized reset has not asserted in the meantime, since a ring reset
that met the sample could have cleared some of its bits. While the ring is in
reset the core expects the toggle at 0, so the reset's clear of the toggle is
never taken for a load, and the ring's own load after the reset is copied
like any other. The status snapshot crosses the other way as held data. It
changes only with a copy, within 6 clk cycles after a load, and when the core
sees a ring reset, within 4 clk cycles of its assertion. The ring reads it
only at a load, at least two clk_ring cycles after the previous load and from
the third clk_ring edge after its reset, so it is stable when read. Both resets
assert asynchronously and release through an ``abd_reset_sync`` in their own
domain, bypassed in scan mode.

8.1 Clock tree
--------------

The core clock reaches about 8,800 sinks (flip-flop clock pins and the 20
macro clock pins) from a pin in the south gap, and the farthest sink lies
about 3.3 mm of route away. A stage costs 0.2 to 0.75 ns at ss, and the
tree builder's binary H-tree needed ten stages here, so the flow's own
script builds a wide tree of five cells after the pin. Table 8.2 gives the
levels, with each level's delay measured at ss, with placement estimates,
on a placement trial ahead of run route-3 whose clock pins were driven by a
clkbuf_16 (the runs record of route-3 gives the trials).

.. table:: Table 8.2 Core clock levels

   ======= ========================================================== ============ ============
   Level   Cell and grouping                                          Fanout       Delay, ns
   ======= ========================================================== ============ ============
   trunk   buf_16, four side by side at the pin, one for each spine   1 spine      0.37 to 0.63
   spine   buf_16 at the centroid of its taps, one for each quarter   4 to 8 taps  0.66 to 0.74
           of the band
   tap     clkbuf_16 for each group of up to 12 branches in half a    3 to 11      0.57 to 0.74
           column of the band
   branch  clkbuf_16 for up to 10 leaves within 400 um                1 to 10      0.22 to 0.49
   leaf    clkbuf_8 for up to 16 free sinks within 100 um             1 to 16      0.19 to 0.41
   clone   sdlclkp_4, a copy of the clock gate, for up to 8 gated     1 to 8       0.29 to 0.49
           sinks within 80 um, driven by a branch in place of a leaf;
           sdlclkp_1 where the load is 9 fF or less, never at an SRAM
           clock pin
   ======= ========================================================== ============ ============

The sizes follow from the sink spread and the ss delays of the cells. The
band is 2.8 mm wide and about 1 mm high, and a buf_16 or clkbuf_16 driving
about 0.2 pF (1 mm of met3 or met4) takes about 0.45 ns at ss, against
1.0 ns at 0.8 pF, so no net above the leaves carries more than about
1.5 mm of wire. A leaf of 16 sinks within 100 um (width plus height) is
about 50 fF, and a gate clone, which drives less than clkbuf_8, takes 8
sinks within 80 um, which keeps every clock pin's slew at tt under 150 ps.
A clone whose load, taken as 1.8 fF a sink and 0.17 fF a micron of its
span, is 9 fF or less is an sdlclkp_1, which is 3.75 um2 smaller than
sdlclkp_4 and as fast at ss up to about 13 fF. The limit is set by the
150 ps clock pin slew at tt: sdlclkp_1 reaches 0.10 ns at 8.8 fF and
0.23 ns at 22.9 fF, and on run route-9, whose limit was 13 fF, the sinks of
clones estimated at 11 to 13 fF saw up to 0.189 ns. A clone that clocks an
SRAM port is never an sdlclkp_1, because the estimate does not see the
macro's clock pin (up to 0.154 ns on route-9). With these rules the worst
clock pin slew at tt is 0.133 ns on run route-13.
Groups are cut across their longer side in proportion to the parts they
need. Cloning each gate at the leaves gives gated and free sinks the same
depth.

With the gates of sections 7 and 8.3 the leaf level holds far more clones.
Table 8.3 gives the tree as built at the tree stage, with placement
estimates at ss, on runs route-6, route-8, route-9 and route-13 and the
trials gate-1 and gate-2. Clones count as leaves for the balancing chains
below and for the ECO's delay buffers.

.. table:: Table 8.3 Core clock tree by run

   ============================ ============ ============ ============ ============ ============ ============
   Quantity                     route-6      gate-1       gate-2       route-8      route-9      route-13
   ============================ ============ ============ ============ ============ ============ ============
   taps                         27           30           30           28           29           28
   branches                     203          267          251          252          253          258
   leaves                       1,536        2,092        2,084        2,089        2,135        2,140
   of them gate clones          1,184        1,885        1,912        1,911        1,938        1,943
   of them sdlclkp_1            0            0            0            665          717          386
   latest leaf mean, ns         3.327        3.531        3.513        3.420        3.503        3.411
   ============================ ============ ============ ============ ============ ============ ============

Route-8 and route-9 took sdlclkp_1 up to 13 fF, and route-13 up to 9 fF
and at no SRAM clock pin.

On the extracted layouts the clock check gave 3.189 ns of insertion delay
and 0.508 ns of skew at ss on route-6, 3.251 ns and 0.492 ns on route-8,
after the ECO's delay buffers at 22 early leaves, 3.443 ns and 0.525 ns on
route-9, after 100, and 3.327 ns and 0.535 ns on route-13, after 30.

The trunks run up the gap on met3 and met4 at twice the width and spacing,
and so do the spine and tap nets. Chains of clkbuf_2 at the inputs of early
leaves bring every leaf's mean up to a target 0.15 ns below the latest leaf
of its branch, and chains at the branch inputs bring every branch mean up
to a target 0.25 ns below the latest branch, each to within 0.15 ns. The
targets stay below the latest head because a chain's delay on the routed
wires differs from its estimate: on route-3, whose chains were aimed at the
latest head, they came out up to 0.5 ns slower on the extraction and set
the insertion delay. The ECO stage then gives every leaf whose earliest
sink lies more than 0.5 ns before the latest sink on the extraction delay
buffers at its input. The clock pins are taken as driven by a clkbuf_8
leaf of the chip's tree, the strongest driver that the sign-off's
constraint check accepts, and insertion delay counts from the pin. clk_ring has
one root buffer at its pin and a tree from the tree builder, because its
286 flops are timed at 100 ns.

8.2 Scan
--------

Every flip-flop but the spare flops of section 9.4 is a scan flop on a
chain, and every clock gate takes scan_en on its test enable: the five
unit gates (three lanes at H = 3, the estimator and the equalizer), the
bank gates of section 8.3, the SRAM port gates of section 7 and every
clone of them. scan_en is a static test control. It must change only while
clk is held low, and a capture cycle is taken with scan_mode = 1 and
scan_en = 0, in which every gate follows its functional enable. Neither
sign-off mode times the scan_en change itself. After a change clk must stay
low for as long as scan_en takes to settle at every test enable, with the
setup of each gate's latch and each flop's scan enable: 14.613 ns at ss on
run route-13 (``make scan-enable-check``), within the 20 ns low phase of the
25 MHz shift clock. Eight chains are stitched by location after global
placement: on run route-13 six of 1,276 flops and one of 1,270 on clk, in
vertical stripes of the core, and one of 286 flops on clk_ring (9,212
flops in all; route-6 had seven of 1,255 and 9,071). Each
chain runs north through the west half of its stripe and back south through
the east half, so both ends lie near the scan pins on the south edge. No
chain ends on the first stage of a synchronizer.

8.3 Register bank clock gates
-----------------------------

A register that holds its value while its enable is low is clocked through
a clock gate when eight or more flops share the enable. Synthesis replaces
their hold multiplexers with one ``sdlclkp`` gate whose GATE input is the
enable, and the gate's test enable is joined to ``scan_en``. Banks of fewer
than eight flops keep their multiplexers, because a gate clone at a leaf
costs about two multiplexers of area and run gate-1 gave about four flops
to a clone. The clones' latches and clock pins draw clock power in every
cycle. A register whose synchronous reset
acts whatever its enable is never gated.

A bank inside a lane, the estimator or the equalizer would sit behind the
unit's own gate. Each such bank gate is instead clocked from the free clock
and takes the AND of the unit's enable (the net on the GATE pin of the
unit's ``abd_clock_gate``) and its own, so that every gated flop is driven
by a clone of its gate, which a branch drives in place of a leaf (section
8.1). The two forms give the same clock. The merged gate's latch takes the
AND of both enables at the end of each low phase of clk. In the nested form
the bank latch is transparent while the unit's gated clock is low, which is
the whole cycle when the unit gate is closed, but its output then meets a
unit clock held low. In both, a rising edge passes exactly when both
enables were high at the end of the preceding low phase, a change of either
enable while clk is high reaches no gated clock, and ``scan_en`` opens
every gate. The bank gates have no RTL instance, so the netlist benches,
the equivalence proofs, timing and the scan simulation are what see them.
Table 8.4
gives the gates of run gate-1, from its synthesis of the release 1.0.1 RTL.

.. table:: Table 8.4 Clock gates

   ============================================ ============ ============
   Kind                                         Gates        Flops
   ============================================ ============ ============
   unit gates (three lanes, estimator,           5            4,105
   equalizer), flops without a bank enable
   bank gates on clk, own enable                 43           1,271
   bank gates on clk, with a unit enable         48           2,681
   bank gates on clk_ring                        3            282
   total                                         99           8,339
   ============================================ ============ ============

Flops that are gated stop drawing clock power in the cycles in which their
enable is low, and 4,234 hold multiplexers are gone. Of the 9,071 flops, 732 stay on the free clocks. The bench and
the bit-accurate model are unchanged by the gates, because the register
contents are the same in every cycle. On run route-8 the three clk_ring gates stood
below the ring's root buffer. The tree builder took them as
sinks of the root net and built no tree behind them, so each drove its
flops directly (up to 670 fF, and 9.97 ns of slew at ss), and the ring's
slew, pulse width and port skew failed sign-off. The ring's banks
therefore keep their hold multiplexers: after synthesis the ring's gates
are taken out and their 282 flops go back on clk_ring, so the bank gates
are those of clk alone. On run route-13 every ring item of the sign-off
passed.

9. Floorplan
============

9.1 Outline
-----------

The outline is a 3:2 rectangle at a starting utilization of 46%, counted as
OpenROAD's ``initialize_floorplan -utilization`` counts it: the standard-cell
area of the netlist that enters layout plus the macro area, over the core
area. The spare cells of section 9.4 are added in placement, so the
floorplan counts their area with the netlist. Table 9.1 derives the outline
from the netlist of run route-13 (register bank and SRAM port clock gates,
clk_ring banks on hold multiplexers), beside those of route-9, route-8 and
release 1.0.1 (run route-6).

.. table:: Table 9.1 Outline

   ========================================== ====================== ====================== ====================== ======================
   Quantity                                   route-13               route-9                route-8                route-6
   ========================================== ====================== ====================== ====================== ======================
   standard-cell area after scan replacement  0.5037 mm2             0.5004 mm2             0.4972 mm2             0.5361 mm2
   spare cells                                0.0041 mm2             0.0041 mm2             0.0041 mm2             none
   macro area, 10 x 479.78 x 397.5 um         1.907 mm2              1.907 mm2              1.907 mm2              1.907 mm2
   core area at 46%                           5.243 mm2              5.239 mm2              5.229 mm2              5.304 mm2
   core, width x height                       2,806.00 x 1,868.64 um 2,803.70 x 1,868.64 um 2,802.32 x 1,865.92 um 2,822.10 x 1,879.52 um
   die, width x height                        2,826.21 x 1,890.81 um 2,824.28 x 1,889.52 um 2,822.47 x 1,888.31 um 2,842.61 x 1,901.74 um
   core margin to the die edge                10 um                  10 um                  10 um                  10 um
   ========================================== ====================== ====================== ====================== ======================

9.2 Macros
----------

The macros stand in two rows of five, with the logic in the band between
them. Each row holds four sample macros in carrier order from the west and
one metric macro at its east end. The south row is placed R0, 50 um above the
core edge, with its read edge (dout1, clk1, addr1[0]) facing north into the
band. The north row is placed MX, 50 um below the core edge, with its read
edge facing south. Macros stay on R0 and MX because their met4 supply pins
need vertical straps. Table 9.2 gives the spacing.

.. table:: Table 9.2 Macro rows

   ============================================ =================
   Quantity                                     Value
   ============================================ =================
   row length, 5 macros and 4 gaps of 60 um     2,638.9 um
   space at each row end                        83.6 um (route-13), about 92 um (route-6)
   outer channels (write edge of every macro)   50 um
   central band between the rows                about 985 um
   halo round each macro                        10 um
   ============================================ =================

The outer channels carry the write edge of every macro (din0, wmask0, clk0,
addr0[0]) and addr1[7:4], which the kit places on the write edge. The gaps
carry the side pins and the read address routes to the outer channels; soft
placement blockages keep global placement out of them while letting repair
buffers in. The macro rows sit on the met3 track grid, so the side pins are
on tracks in both orientations.

9.3 Pins and power grid
-----------------------

Samples enter at the middle of the west edge, reports and the ring leave at
the middle of the east edge, and the clocks, resets and scan ports sit on the
south edge in the macro gap nearest the centre of the register mass. Signals
route on met1 to met4.

With met4 as the top signal layer, a long run on met3 or met4 has no layer
above it for a jumper, and a diode_2 raises the side-area ratio that the
rule allows by only about 174 after the first. A net of 1 mm to one flop's
D pin (gate area 0.159 um2) therefore takes up to 55 diodes. Where global
route's antenna repair gives a net with one sink ten diodes or more, the
diodes are taken out and a buf_8 (gate area 0.7425 um2) is placed at the
sink, and repair runs again for what remains.

The power grid uses met1 rails, met4 vertical straps (1.6 um wide, 54.4 um
pitch) and met5 horizontal straps (3.2 um wide, 54.4 um pitch). The met5
straps cross the macros and reach their met4 supply pins. Static drop is
held to 3% on each rail with 12 mW for each SRAM.

9.4 Spare cells
---------------

The band holds 56 groups of spare cells for later fixes in metal only, 504
cells and 4,134 um2 in all, about 1% of the function's cells. Table 9.4
gives a group.

.. table:: Table 9.4 Spare cell group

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

The groups stand on a grid of 4 rows and 14 columns over the core width,
between 10 um above the south macro row and 10 um below the north one, and
are legalized with the logic. Every input is tied to the low output of the
group's own tie cell and every output is left open. Cells are named
``spare_G_KIND_I`` (``spare_12_nand2_0``), the tie cell ``spare_G_tie`` and
its net ``spare_G_tie_low``, so that a query on ``spare_*`` finds them, and
they are marked dont_touch.

The spare flop's clock is tied rather than hung on a clock leaf. A flop on
a leaf would be a load that the tree must balance and would draw clock
power in every cycle for a fix that may never come, while a fix that needs
the flop can move its CLK pin to the nearest leaf net in the same metal
change. Its scan enable stays tied low, and since the spares are added
after stitching no spare flop is on a scan chain. The outline of section
9.1 counts the spare cells.
