.. ============================================================================
.. design_review.rst  faults found in the plan and their cover
.. ============================================================================

==============================
Kottayam-ABD design review
==============================

1. Findings
===========

The architecture plan was reviewed before design work against the
requirements alone, by working concrete cases through it. Table 1.1 lists each
fault that could be shown with a failing case, the fix now in the
specification, and the bench run (``+test=NAME``) or sign-off check that
covers it. R14 to R16 came from a second reading of the plan.

.. table:: Table 1.1 Findings

   ===== ======================================================= ========= ======================================================= ===========================================
   Item  Failing case                                            Severity  Fix                                                     Covered by
   ===== ======================================================= ========= ======================================================= ===========================================
   R1    With lag 0 at the strobe word, a burst from 89 km       serious   Lag 0 is a sync sequence starting at S + 8 words, so    bench run lags (lags 0, 1, 15, 16, 167,
         fell beyond lag 335 and every lag read 16 half                    336 lags reach 92.7 km and the lag is the delay         168, 334, 335)
         symbols long
   R2    336 lags span 168 symbols, so a near burst in slot      serious   Timeslot mask per carrier on the ring, timeslot         bench run mask (masked and unmasked)
         n + 1 was also found in slot n at a far lag                       number from the frame strobe
   R3    A linear byte metric clipped 6 dB over the threshold    serious   Logarithmic metric code, threshold in the same code,    bench run doppler (near trains 30 dB
         and a near train filled many lags with 255                        hypothesis and sequence chosen at full precision        over the threshold)
   R4    After a reset of one domain the core's configuration    serious   Copy-pending bit after a core reset, defaults and one   bench runs ring_reset and resets
         depended on the parity of earlier loads                           own load after a ring reset
   R5    The first two strobes after reset queued searches of    serious   Only numbered timeslots whose strobe came after the     four-state reset simulation, bench run
         timeslots never written                                           reset make requests                                     core_reset
   R6    Back-to-back input overwrote a window, and a decoder    serious   Overwrite guard on sample_ready, two requests per       bench run overrun
         stall piled up more requests than the queue held                  carrier, further ones dropped and counted
   R7    Yosys clock gates have no test enable, so flops         serious   Every gate is an abd_clock_gate (sdlclkp) with its      scan shift simulation of every chain
         behind a closed gate hold in shift                                test enable on scan_en
   R8    In shift mode a 45 ns ring budget against a 40 ns       serious   Ring budgets apply in func, shift uses 40% of its       sign-off timing in mode shift
         clock gave negative slack                                         period on every port
   R9    Two metric macros stacked in the band left no room      serious   Two rows of five macros, a metric macro at each row's   placement of the first floorplan, floorplan
         for the lanes                                                     east end                                                check in CI
   R10   The kit puts addr1[7:4] and clk0 on the write edge,     minor     Pin sides taken from the LEF, every macro clock pin     clock insertion and skew script
         so clock and read address reach the outer channels                counted by the tree plan
   R11   The SRAMs' 40 ps pin transition limit cannot be met     minor     Run-time Liberty copy without it, SDC limit, pins       sign-off electrical check
         at ss, so repair stops                                            listed as macro pins
   R12   A ring access in the first edges after the ring         minor     The datasheet gives the edge at which the ring          bench run ring_reset (load and shift on
         reset could be lost                                               reset ends                                              the first edge)
   R13   Echo mode set during a search fought the search for     minor     Echo takes effect only when idle, and stops new         bench run echo (echo set during a search)
         lane 0 and the report stream                                      requests while set
   R14   A core reset in mid-report left the decoder expecting   serious   report_first output, high with every header; a          bench run core_reset (reset at several
         the rest of the report and reading the next header                decoder drops an unfinished report when it sees it      words of a report)
         as soft bits
   R15   After a core reset in mid-frame, the first strobe was   serious   A timeslot is searched only if its strobe is, or        bench run core_reset (reset ending in
         numbered 0 and a later slot was searched as slot 2                follows, the carrier's first frame strobe since the     each of the eight timeslots)
                                                                           reset
   R16   The ring's own load after its reset, if it wrote the    serious   The own load only signals the core, and moves no bit    bench run ring_reset (shift held high from
         segment, collided with a shift on the same edge and               of the segment                                          the first edge)
         lost the first bit from ring_in
   ===== ======================================================= ========= ======================================================= ===========================================

2. Review of the pipelined equalizer
=====================================

The equalizer and frequency loop were pipelined after the first layout
(path metrics of 26 bits, a 31-cycle step), and the estimator's tap scaling
became a ring through one scaling register. The changed specification was
read against the requirements alone, by a reader who had no part in the
change, who worked the largest branch metrics, the frequency loop across
the new stages and the cycle budget through it. Table 2.1 lists the
findings, the fix now in the specification and what covers each.

.. table:: Table 2.1 Findings on the pipelined equalizer

   ===== ======================================================= ========= ======================================================= ===========================================
   Item  Finding                                                 Severity  Fix                                                     Covered by
   ===== ======================================================= ========= ======================================================= ===========================================
   E1    The equalization row of the cycle budget read 2,510,    error     The row gives 2 x 39 x 31 = 2,418, and setup and        bench workload run (search time 6,521
         which 2 x 39 x 31 = 2,418 does not give                           traceback take a row of their own                       cycles, within 8,000)
   E2    The unit table promised cell counts that it did not     error     Synthesized and placed counts by unit are given         synthesis and placement reports of run
         hold                                                                                                                      route-3
   E3    Five clock gates were counted without H: four lanes     error     The count names H = 3: three lanes, the estimator and   scan shift simulation of every chain
         would make six                                                    the equalizer
   E4    The best-state search scans states 0 to 15, but the     ambiguity The tie goes to the smallest state, whatever order the  bench run threshold (states 7 and 10 tie at
         hardware folds the pairs in butterfly order, so a tie             hardware forms the states in                            the best metric)
         between states 2 and 8 could pick 8
   E5    The two equalizer passes were not defined, nor which    ambiguity Section 6.2 says that the second pass repeats the first every bench run (soft values and frequency
         gives G(78) and the margins                                       from the same start and keeps the margins on the traced field bit-exact with the model)
                                                                           path
   E6    The branch metric lies between −2,293,270 and 65,522,   note      None: 26 bits hold a margin of at most 8 λ =            the derivation in section 4.6; no bench
         the spread reaches 7 λ after step 45 and the largest              18,870,336, and the final difference and the soft       case reaches the bound, so no run shows the
         margin 8 λ at step 46                                             values are exact                                        margin
   E7    Where the sign turns sit against rounding changes z     ambiguity The formulas of sections 4.1 and 4.6 fix the order:     every bench run (bit-exact with the model)
         (180 against 181) and the taps (T(−512) = −12, −T(512)            rotation and T() round first, the turn follows
         = −13)
   E8    The width of F and the forming of θ(39) were not given  ambiguity F is a signed 16-bit word, and θ(39) is formed by shift bench runs doppler and workload (every
                                                                           and add during setup                                    hypothesis chosen at least once)
   E9    The names c(i) of the tap correlations clashed with the ambiguity The correlations are t(i), defined with the branch      none needed (text)
         symbols c(n), and BM was never written in them                    metric in section 6.2
   E10   "One-cycle loop" could be read as the whole recursion   ambiguity The add-compare-select of a butterfly is one cycle, and sign-off slack (every add-compare-select
                                                                           the recursion closes once a step                        path within the period)
   ===== ======================================================= ========= ======================================================= ===========================================

The same reading confirmed the phase order of a step: the phase error of
step n reaches the rotation of step n + 1, and no stage reads a value before
it is written. It confirmed that only M(3) needs the holding register in the
butterfly order 0, 4, 1, 2, 5, 3, 6, 7. Its suggestion of directed unit tests
of the branch metric at full scale was not taken up.
