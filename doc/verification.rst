.. ============================================================================
.. verification.rst  testbench, model and mutant results
.. ============================================================================

================================
Kottayam-ABD verification
================================

1. Reference model and vectors
==============================

The Python reference model follows section 4 of the specification bit for
bit and the request rules of the interface datasheet. The case generator
uses it to write the test vectors in tests/cases: the sample stream, one
ring configuration per segment, and the expected report words. Each
segment after the first starts with a core reset. The model's own sanity
test checks the arithmetic against plain references and checks that every
well-formed burst at high SNR is found at its lag with its sequence and its
data bits.

Table 1.1 gives the model's detection on random trials (60 bursts a point,
Doppler within ±900 Hz), from its sanity runs.

.. table:: Table 1.1 Model detection

   ========================= ========== ========== ===============
   Second path               SNR (dB)   Detected   Bit error rate
   ========================= ========== ========== ===============
   none                      4          3%         n/a
   none                      6          98%        0.006
   none                      8 and up   100%       0
   half amplitude, 2 or 4    8          100%       about 0.002
   half-symbol delay
   ========================= ========== ========== ===============

Two checks of the sanity test miss on the workload case with every
timeslot selected, and are listed as misses in the test, which prints them
and fails if a listed check passes. Requests 8 and 13 (13.9 and 14.2 dB,
each with a second path at 0.4 of the amplitude) are detected at their lags
with their sequences, but decode with 10 and 1 data bit errors. The
noise-only slot of request 19 reaches peak code 161 against the threshold
of 144 and is reported as a detection. The testbench expects the model's
words, so the RTL gives the same reports. The lags, doppler and threshold
cases pass the same checks.

The Doppler bank separates hypotheses only weakly, because 500 Hz turns the
phase by 0.076 cycle over the 41 sync symbols and costs about 2% of energy.
The full-precision choice picks the lane nearest the Doppler in 73% of
trials at 6 dB and 93% at 20 dB. The bank's main use is the seed of the
frequency loop.

2. Testbench
============

The self-checking testbench drives the block at its ports only. It compares
every report word with the expected list, and in every run it checks the
stream rules, the reset edges of the interface datasheet section 6, the
request order of section 3.2, and every bit that leaves the ring against its
own model of the segment. Table 2.1 lists the runs.

With ``scan_mode`` high the testbench expects both reset synchronizers to be
bypassed, so the first word after ``rst_n`` rises is accepted at the second
edge of clk and the ring inputs act from the first edge of clk_ring.

The status run sends a strobe word of carrier 0 at each of the four edges
around the retire of its first search, while every carrier holds two
requests. The retire edge is taken as the second report's edge less the
first's, because the next search starts from the retire edge as the first
started from its request. A strobe word before that edge must be dropped and
one at or after it kept (interface datasheet, section 7), which drop_count
shows. A strobe word kept at the retire edge leaves eight requests waiting
for one cycle, the most that the request order list holds.

.. table:: Table 2.1 Testbench runs

   ============== ==============================================================================
   Run            Checks
   ============== ==============================================================================
   workload       four carriers with every timeslot selected (slot masks 0xFF), four searches
                  a timeslot once the timeslots are numbered, 20 searches in 7 timeslots,
                  every word exact, FIGURE search_cycles
   echo           echo set during a search, echo words exact, FIGURE sample_latency_cycles
   lags           lags 0, 1, 15, 16, 167, 168, 334, 335; weak bursts at a mod 16 = 15
   doppler        each hypothesis and sequence winning, near trains 30 dB over the threshold,
                  frequency words off their defaults, outer words at −32768 and 32767 with
                  kp_shift 15 and ki_shift 0, so the loop saturates at both ends
   threshold      peak code at and one below the threshold, noise-only slots, a peak tie
   mask           near burst after a searched slot, masked and unmasked
   core_reset     reset in mid-traffic and at words 0 to 10 of a report, reset ending in each
                  timeslot, first transfer at the fourth edge, four resets 14 cycles apart
                  inside the correlation passes, then the same search exact
   ring_reset     ring reset after odd and even loads, shift and load on the first edge
   resets         minimum-length resets alone and together from random states, in each
                  clk cycle of a load's crossing, and both resets in scan mode
   overrun        back-to-back input, decoder stalled for two timeslots, drop and stall counts
   backpressure   random report_ready and input gaps with two requests per carrier
   status         status counters, readback of the previous load, saturation, a strobe word
                  on each side of a retire with every carrier holding two requests
   ============== ==============================================================================

2.1 Path metric bound
---------------------

A separate testbench (tests/equalizer, ``make equalizer-test``, in CI) drives
abd_equalizer and its frequency loop alone with every tap part at ±181
(channel taps at ±7,421) and every sample at a corner of the 8-bit range, so
every branch metric lies at an end of its range. At step 43 the two
candidates of a state differ only in bit 41 and bits 37 to 40 are forced, so
D there is a sum of five branch differences that no decision has chosen. The
vector generator searches every corner choice of taps, sequence, state and
samples of steps 39 to 43 for the largest D of each sign, and fills steps 44
to 77 with corner samples in a fixed pseudo-random order. For both vectors
the testbench compares D and the decision of every state at every step of
both passes, the phase, loop word, best state and phase error of every step,
M(8) − M(0), the final state, the soft values and the frequency word with the
model, which gives the same results with 26-bit and with unbounded metrics
(``make model-test``). ``make equalizer-test-bad`` runs a copy with narrower
metrics (``EQUALIZER_BAD_BITS``, 23 by default) and passes only when the
testbench fails on it. Table 2.2 gives the results.

.. table:: Table 2.2 Path metric bound

   ============= ======== =======================================================
   Metric bits   Result   Largest \|D\| seen
   ============= ======== =======================================================
   26            pass     5,641,408 at step 43 (0.168 of 2^25, 0.30 of 8λ)
   25, 24        pass     5,641,408 at step 43
   23            fail     2,712 differences, 28 of them in soft values and the
                          frequency word
   ============= ======== =======================================================

The largest \|D\| is printed by both ``make model-test`` and ``make
equalizer-test``, and the largest spread of the metrics is 6,901,892. The
bound of 8λ in the specification (section 4.6) cannot be reached. The two
predecessors of a state differ only in bit n − 2, and the metric of each is
at least that of the other's surviving path with that bit changed, because
that path also ends in it and a metric is the largest over all paths into
its state. \|D\| is therefore at most the five branch differences in which
bit n − 2 takes part, 5 × 1,310,440 = 6,552,200 with the ranges of section
4.6, and two metrics differ by at most 7,862,640 by the same argument over
the four bits of the state. Both lie below 2^23, so every comparison is
exact from 24 bits on, and no input can make a 25-bit copy fail. ``make
equalizer-test-bad EQUALIZER_BAD_BITS=25`` and ``=24`` therefore end with
``the 25-bit copy was not seen to fail`` (or 24), and the default of 23 is
the widest at which the testbench is seen to fail.

2.2 Ring reset
--------------

A second separate testbench (tests/ring_reset, ``make ring-reset-test``, in
CI) drives the whole block with Verilator and checks how a ring reset acts on
the core's copy and snapshot (interface datasheet, section 6.2). Reports are
observed at the ports, and the load toggle and copy are read inside the
design only where noted below.

.. table:: Table 2.3 Ring reset cases

   ====== =========================================================================
   Case   Checks
   ====== =========================================================================
   1a     slot_mask[0] = 0xFE loaded once, ring reset held 12 clk_ring cycles. A
          strobe word 21 clk cycles after the fall requests no timeslot 0 search,
          one just before the own load still sees 0xFE, one 7 clk cycles after it
          sees the defaults
   1b     the same with two loads, so the load toggle is 1 when the reset falls
   1c     the same with 0xFF, which shows that the strobe words request searches
   2      a load at clk_ring edge E that sets the toggle (read inside the design),
          then the ring reset 1.5 ns and 1, 2, 3, 4 and 6 clk cycles after E with 1
          to 6 dropped requests counted; the readback at the first edge shows the
          counters at the reset and the default configuration
   3      scan mode, release 1 ns before a clk_ring edge, first stage of the
          core's ring reset synchronizer held one more clk edge so that the own
          load's toggle arrives first; the copy (read inside the design) holds
          the defaults 12 clk cycles later
   ====== =========================================================================

``make ring-reset-test-bad`` runs the testbench on the ring unit of commit
152b63d, before the core held back its copy, and passes only when the
testbench fails on it. There cases 1b and 2 at 1.5 ns fail, and case 3 is
left out, because that unit has no ring reset synchronizer in the core. A
copy of the current unit without the toggle gating fails case 3 alone.

3. Mutants
==========

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic. On the current RTL the testbench catches 27 of 30 and 20 of
20 (two of them by a hang), and the check's own proof replaces one more as
equivalent, a stuck ``scale`` enable of the loop filter. Table 3.1 gives the
four mutants that the twelve runs did not catch before the best-state tie
was added, and what answers each.

The testbench runs in Verilator, which is two-state. Registers start at 0
in the testbench runs and at all ones in the mutant runs, so a lost reset
shows only as a value held from power-up or from before a core reset. Lanes,
estimator and equalizer have their clocks gated, and every gate is closed
while the core is in reset, so a register without reset behind a gate keeps
its value through the reset.

.. table:: Table 3.1 Surviving mutants

   ============================================ ================================================================
   Mutant                                       Answer
   ============================================ ================================================================
   4: abd_metric, code_valid of lane 1 never    proved equivalent (lane_code_valid). The core_reset run also
   reset                                        cuts searches while codes leave the lanes
   6: estimator clock gate, enable stuck at 1   proved equivalent (estimator_gate)
   22: abd_freq_loop, tie clause of the best    caught by the threshold run, whose third segment makes two
   state stuck at 0                             states tie at the best metric against the butterfly order
   23: abd_equalizer, energy table written      proved equivalent (energy_table)
   from setup count 3 instead of 7
   ============================================ ================================================================

3.1 Best-state tie
------------------

The best state of a step is searched in the butterfly order 0, 4, 1, 2, 5,
3, 6, 7, and a contender of equal metric replaces the best only when its
state is smaller (specification, section 4.7). The order and the state
number disagree when the tie is between a state of butterflies 1 to 3 and a
larger state of butterflies 4 or 5 met earlier, for example states 7 and
10. Without the tie clause the frequency loop then takes the branch
reference of the larger state.

Equal metrics need a channel with more than one strong tap, so the segment
carries one burst (TS2, lag 85, 16 dB) with a second path one symbol late at
0.7 of its amplitude. The case generator takes the model's path metrics and
phase before a decided step, tries every 8-bit value of that step's sample,
and keeps the first that gives two best states in disagreeing order with
different phase errors. It sets that sample alone and checks in the model
that the tie is there. The report is then exact in the design as built,
while the mutant changes the frequency word and six of the nine soft-value
words, which fails the run.

3.2 Proofs
----------

The proofs run in SymbiYosys (smtbmc, k-induction) with ``make
proofs``, which fails on any proof that does not pass. A proof still running
after 300 s is stopped and fails. Each harness compares the module as built
with a copy taken from the RTL file when the proof runs, in which a
parameter applies the mutant. The copy is made by replacing one exact text, and the run stops when
the RTL no longer holds it. Both copies power up alike, the reset is
asserted before the first clock edge, the inputs are otherwise free, and
every output is compared in every cycle. Table 3.2 gives them.

.. table:: Table 3.2 Equivalence proofs

   ================ ====================================================== ========== ========
   Proof            Harness                                                Clock      Time
   ================ ====================================================== ========== ========
   estimator_gate   abd_channel_est behind its clock gate, enable as in    gated,     pass,
                    the top level, against a copy with the gate's          modelled   11-17 s
                    GATE pin tied to 1
   energy_table     abd_equalizer with abd_freq_loop, against a copy       one clock  pass,
                    whose energy table is written from setup count 3                  78-103 s
   lane_code_valid  abd_search_ctrl driving the gate and correlator of     gated,     pass,
                    lane 1, with two abd_metric copies, one of which       modelled   2-4 s
                    keeps code_valid through reset
   ================ ====================================================== ========== ========

The estimator proof models the gate cell as a latch that is open while the
clock is low (multiclock mode), so the design copy sees only the edges that
the enable lets through. With the gate open, every register but the scaling
register holds its value in an idle cycle, because the result bus decode,
the choice and the tap registers all wait for an enable that is low. The
scaling register loads every cycle, but the scale_start cycle is clocked in
both copies and loads it again before the taps turn, so it agrees whenever
it is read. These are the induction's strengthening invariants, together
with the one-hot tap control and the scale step count.

The equalizer proof needs no clock gate, because the gate's enable is
``equalizer_start`` or the module's own ``busy``, which the proof compares.
The mutant writes 18 entries instead of 16 into the shift register, and the
two extra ones are shifted out before setup ends, so the table is the same
from the first step on. The invariants allow the table to differ only while
the equalizer is idle or in its first setup, and there only in the entries
not yet written since count 7. Stage k behind the table's read port may
differ until phase k of the first step. Undefined values (a read past the
end of a vector) are set to 0 in both copies, and the harness assumes a
sequence number other than 3, which the estimator never chooses.

Three changes made the proof close. A core reset in mid-step leaves
``margin_select`` set for one idle cycle, so the invariant now requires the
branch terms behind stage 2 to match while it is set, in place of a clause
that tied it to the step phases and was false after such a reset. The sine
tables are mapped to logic (``memory_map -rom-only``), because as memories
their contents are free state in the induction step and the copies could
read different values. The engine is z3, which takes the two copies'
products as equal once their operands are, where yices had to prove the
bit-level multipliers equal and did not finish the base case in five
minutes. The depth is 11, so the base case reaches setup count 8.

The estimator proof was seen to fail on a bad input with ``make
proofs-bad``. With ``scale_start`` left out of ``busy``, the gate closes in
the cycle that starts the scaling, and the base case reaches a difference in
the tap control five steps after reset. With the bad input of the equalizer
proof (writes from count 9, one entry short), the base case fails at step
10 on the table match, because the first entry written at count 7 in the
design is missing from the copy. That difference is in an entry that is
read later; the run does not go on to an output.

3.3 Lane code_valid
-------------------

A reset during a pass can leave code_valid high, so at the first lane
clock edge after the reset one stale code enters the best-code line. The
first pass after every reset has parity 0, block 0 and sequence 0, and its
16 codes push the stale entry out before sequence 1 reads the line and
before any metric is written (only sequence 2 passes write). The
core_reset run restarts a segment four times and resets the core 1,000,
1,014, 1,028 and 1,042 cycles after the request. Codes leave the lanes in
16 consecutive cycles of every 56-cycle pass, so one of the cuts falls
while code_valid is high, and the segment then runs to an exact report.

The lane_code_valid proof takes the pass order from abd_search_ctrl itself
instead of assuming it. Lane 1's clock gate is modelled as in the estimator
proof, and the correlator takes free samples in place of the oscillator and
rotator, so the sums are free. The mutant copy's code_valid may also be
high at power-up. Every input is free, scan_en included, and no assumption
is made on the environment. The induction counts the codes that the design
copy pushed since the last reset. Below 16, the search must be idle, in
setup, or in the first pass at pass time t (cycle t of sequence 0, or 56
plus the cycle of sequence 1), and every pass flag from the address
register to code_valid, and the correlator's end line, must hold the value
that its delay behind the address register gives at t. Results reach code_valid at t = 51 to 66, all of
sequence 0 and none with a write. The lines must agree in the entries
pushed since the reset, and code_valid must agree from the first pass on.
At 16 both copies agree in every register. The proof closes at depth 4.

The bad input raises every sequence number by one where it leaves the
address register, so the first pass after reset compares its codes against
the stale line, and the metric words then differ. The base case fails
while the search is still idle after reset, on the search invariant,
because the address register already holds sequence 1. The run does not go
on to an output, which lies more than 100 steps deep.

4. Coverage
===========

The sign-off coverage check counts the lines and branches of the RTL that
the twelve runs reach together, each module once however often it is
instantiated. Table 4.1 gives the figures of the current testbench, against
a bar of 90% for each.

.. table:: Table 4.1 Code coverage

   ========== ========= ======= =========
   Measure    Covered   Total   Percent
   ========== ========= ======= =========
   lines      1,283     1,283   100
   branches   558       558     100
   ========== ========= ======= =========

Before the loop-extremes segment, the scan-mode scenario and the retire
sweep were added, the runs reached 99.5% of lines and 99.1% of branches. The
misses were both saturation arms of the frequency loop's integral, the scan
bypass of the reset synchronizer, the full request order list of
abd_sample_in and the default arm of the search state machine.

One point is excluded, as table 4.2 gives.

.. table:: Table 4.2 Coverage exclusions

   ================= ===================== ===================================================
   Module            Code                  Reason
   ================= ===================== ===================================================
   abd_search_ctrl   default arm of the    the state has twelve named codes in four bits.
                     search state case     Reset sets IDLE and every arm moves to a named
                                           code, so no input reaches the other four
   ================= ===================== ===================================================

5. Gate-level checks
====================

Two short simulations of a netlist use the kit's cell models
(``-DFUNCTIONAL``) in Icarus and a behavioural SRAM model of the project's
own (``tb/gate/sram_model.v``), which returns unknown for a word never
written, because Icarus 13 does not compile the kit's SRAM model. Table 5.1
gives the results on the final netlist of run route-6.

.. table:: Table 5.1 Gate-level checks

   ============= ============================================ ============================
   Check         What it shows                                Result (route-6, final)
   ============= ============================================ ============================
   reset-sim     no control output (sample_ready,             pass: 2,017 clk and 246
                 report_valid, report_first, ring_out) is     clk_ring cycles, 4,525
                 unknown on any edge after both resets, from  edges, none unknown
                 all flops unknown
   scan-sim      each chain, traced in the netlist from       pass: chains of 1,255
                 scan_out back to scan_in, shifts a random    (seven) and 286 flops,
                 pattern in exactly its length                9,071 in all, 1,767 shift
                                                              cycles
   ============= ============================================ ============================

Each check was seen to fail on a bad netlist. reset-sim failed when the
flop behind ring_out lost its reset. scan-sim failed on a chain with one
scan enable tied low, on a ring flop moved into a core chain (one cycle
lost), on two crossed chains and on an unstitched netlist. On the placed
netlist of run route-1 it found a real fault: stitching left each scan
output's old tie buffer driving a net of the port's name, so the written
netlist had two drivers on every scan_out. Stitching now removes tie logic
left without a load.

The layout checks fail the same way. The clock tree check failed on every
tree of run tree-1 and on route-2's final layout (3.836 ns insertion, 0.650
ns skew at ss). The floorplan check failed on a database with one macro
turned (run trial-1), and on a copy of route-2's final layout whose DEF had
one signal segment moved from met4 to met5.

The bench's own runs on the synthesized and final netlists are the
sign-off's gatesim check. It could not start on route-2, because synthesis
splits the vector ports into single bits.

6. Not yet run
==============

The RTL of abd_sample_in, abd_equalizer and abd_freq_loop uses constructs
that Icarus 13 does not compile (dynamic array indexing and packed-array
parameters), so the four-state reset simulation runs on netlists, not on
the RTL.
