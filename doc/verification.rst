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
   workload       four carriers at the nominal rate, every word exact, FIGURE search_cycles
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

3. Mutants
==========

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic. The testbench catches 28 of 30 and 20 of 20. The check's own
proof replaces one mutant of each draw as equivalent. Both are clock gate
enables of the estimator held at 1 (at the gate's enable pin, and through
``choice_valid`` in ``busy``), which only keep the estimator's clock running
while every register behind it holds its value.

The testbench runs in Verilator, which is two-state. Registers start at 0
in the testbench runs and at all ones in the mutant runs, so a lost reset
shows only as a value held from power-up or from before a core reset. Lanes,
estimator and equalizer have their clocks gated, and every gate is closed
while the core is in reset, so a register without reset behind a gate keeps
its value through the reset.

Table 3.1 gives the two survivors and why no test at the ports can show
them.

.. table:: Table 3.1 Surviving mutants

   ========================================= ==================================================================
   Mutant                                    Status
   ========================================= ==================================================================
   abd_equalizer, step[5] stuck at 1 in      proved equivalent outside the check. The compare is for soft
   the soft-value step compare               value 15 at step 58, whose bit 5 is already 1, so the mutant adds
                                             a match at step 26 alone. The compare only acts while the
                                             equalizer is in its step state, where the step counter stays
                                             within 39 to 77
   abd_metric, code_valid of lane 1          equivalent by argument, not proved. The lane's gate is closed in
   never reset                               reset, so a reset during a pass can leave code_valid high. It
                                             then shifts one stale code into the best-code line at the first
                                             lane clock edge. The first pass after every reset has parity 0,
                                             block 0 and sequence 0, and its 16 codes push the stale entry out
                                             before sequence 1 reads the line and before any metric is written
                                             (only sequence 2 passes write)
   ========================================= ==================================================================

The equalizer's proof runs on the module alone in SymbiYosys (smtbmc with
yices, k-induction of depth 4, abd_freq_loop included). It assumes reset in
the first cycle and asserts two properties: in the step state the counter
lies within 39 to 77, and whenever a soft value is written the compare with
step[5] forced to 1 agrees with the true compare for soft value 15. Both
pass. Moving the upper bound to 76, or taking soft value 21 (step 64, bit 5
clear), makes the induction fail, as it must. The harness is not kept with
the RTL, so the proof has to be repeated on any change to the equalizer's
sequencer.

The core_reset run makes sure that one core reset falls while codes leave
the lanes. After the mid-search cut it restarts the segment four times and
resets the core 1,000, 1,014, 1,028 and 1,042 cycles after the request.
Codes leave the lanes in 16 consecutive cycles of every 56-cycle pass, so one
of the four cuts falls while code_valid is high. The segment then runs to
its report, which is checked word by word. The mutant passes this, as the
argument above expects, and so does a copy of the RTL in which code_valid,
code_index and code_write of every lane have no reset.

The clock gate enables are not visible at the ports, and the testbench
reaches no signal inside the design, so no run checks them. A mutant that
only keeps a gate open is left to the check's proof.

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
gives the results on the placed netlist of run route-2.

.. table:: Table 5.1 Gate-level checks

   ============= ============================================ ============================
   Check         What it shows                                Result (route-2, placed)
   ============= ============================================ ============================
   reset-sim     no control output (sample_ready,             pass: 2,017 clk and 246
                 report_valid, report_first, ring_out) is     clk_ring cycles, 4,525
                 unknown on any edge after both resets, from  edges, none unknown
                 all flops unknown
   scan-sim      each chain, traced in the netlist from       pass: chains of 1,142 (six),
                 scan_out back to scan_in, shifts a random    1,137 and 286 flops, 8,275
                 pattern in exactly its length                in all, 1,654 shift cycles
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
