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
   R4    After a reset of one domain the core's configuration    serious   One copy after a core reset, once both synchronizers    bench runs ring_reset and resets; ring
         depended on the parity of earlier loads, a ring reset             refill. After a ring reset the core keeps its copy      reset test, cases 1 to 3
         could erase the capture of a load just before it, and a           until the own load, expects the toggle at 0 while the
         copy could meet the reset's clear                                 synchronized ring reset is low, drops a sample that the
                                                                           reset could have met, and captures its counters at the
                                                                           reset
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

3. Review of the register bank clock gates
==========================================

The changed specification was read against the requirements alone by a
reader with no part in the change. The register bank clock gates of section
8.3, the note on clock gates in section 5, the clock tree of section 8.1,
the scan plan of section 8.2 and the spare cells of section 9.4 were worked
through the following cases:

* a gated bank across entry into scan shift and exit from it, with the first
  capture after shift
* a gated bank across a core reset asserted in mid-search, through its
  asynchronous assertion and its synchronous release
* an enable that rises in the cycle in which a unit's gate closes, in the
  merged and the nested form, with glitches on either enable during the high
  phase of clk
* a register without reset read after a core reset in mid-search, in
  mid-report and at power-up
* about 100 gates and about 1,900 clones at the leaves of the core clock
  tree, against the insertion delay cap of 3.5 ns and the skew cap of 0.6 ns
  at ss
* the spare cells, their tied clock, their use in a fix in metal only and
  their treatment in the sign-off checks

Table 3.1 gives the findings, each with its failing case where there is one.

.. table:: Table 3.1 Findings on the register bank clock gates

   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | Item   | Finding                                                      | Severity   | Fix                                        | Covered by                           |
   +========+==============================================================+============+============================================+======================================+
   | G1     | No sign-off mode times scan_en at the clock gates. Both      | error      | Hold only scan_mode in the shift mode and  | Sign-off setup and hold in the shift |
   |        | modes of Table 8.1 hold scan_en by case analysis, so the     |            | give scan_en an input delay of half the    | mode with scan_en timed. Scan shift  |
   |        | setup and hold checks of the SCE pin of every gate and       |            | shift period, so that the SCE and SE pins  | simulation of every chain on the     |
   |        | clone, and of the SE pin of every flop, are never reported.  |            | and the capture paths are timed at 40 ns.  | final netlist, extended by one       |
   |        | A latch that sees scan_en change while clk is high simply    |            | State that scan_en changes only while clk  | capture cycle with scan_en falling   |
   |        | takes the new value in the next low phase, so a change well  |            | is low, and define the capture cycle on    | at the latest allowed time.          |
   |        | inside a cycle is safe on entry and on exit. The failing     |            | the shift clock.                           |                                      |
   |        | case is the exit from shift. scan_en reaches the near clones |            |                                            |                                      |
   |        | before the far ones, and a clone whose SCE falls inside its  |            |                                            |                                      |
   |        | setup window before the first capture edge gives a runt      |            |                                            |                                      |
   |        | pulse or a late decision. Some banks then capture while      |            |                                            |                                      |
   |        | others keep their shifted state, and the capture no longer   |            |                                            |                                      |
   |        | matches the pattern. The specification also defines no       |            |                                            |                                      |
   |        | capture condition (scan_mode = 1, scan_en = 0), in which     |            |                                            |                                      |
   |        | every gate follows its functional enable formed from the     |            |                                            |                                      |
   |        | shifted state and scan_mode only bypasses the reset          |            |                                            |                                      |
   |        | synchronizers.                                               |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G2     | Section 8.2 still says that the five clock gates take        | ambiguity  | State in section 8.2 that every gate and   | Scan target script in CI (chains and |
   |        | scan_en, while section 8.3 adds 94 bank gates and their      |            | every clone takes scan_en. Give the gate,  | their lengths) on the placed design  |
   |        | clones (99 gates in Table 8.3). Read alone, section 8.2      |            | flop and chain counts at the H that is     | at the built H.                      |
   |        | leaves the SCE pins of the bank gates out of the scan plan.  |            | built, or say that they are for H = 3.     |                                      |
   |        | Sections 5, 8.2 and 8.3 count gates, flops and chains at H = |            |                                            |                                      |
   |        | 3, while section 1 says that H is 4 as built. At H = 4 a     |            |                                            |                                      |
   |        | fourth lane adds a unit gate, its bank gates and about 1,100 |            |                                            |                                      |
   |        | flops, so the chains of 1,255 flops and the counts of Table  |            |                                            |                                      |
   |        | 8.3 no longer hold.                                          |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G3     | The specification gives no rule for resets at a gated bank.  | error      | Require every bank and unit enable to be   | Four-state reset simulation (Icarus) |
   |        | Asynchronous assertion is safe for flops with a reset behind |            | formed from registers with an asynchronous | on the synthesized netlist with the  |
   |        | a closed gate, because the reset acts without a clock edge,  |            | reset. State that a gate latch is known    | sdlclkp model, checking that no      |
   |        | and a change of an enable during the high phase cannot       |            | after the first low phase of clk in reset, | gated clock is unknown after the     |
   |        | shorten a pulse. The latch of a gate has no reset and takes  |            | and that the two clk cycles of the         | release. Bench run core_reset at the |
   |        | its GATE value only in a low phase of clk, so its state      |            | synchronized release give every latch that | minimum length on the final netlist  |
   |        | after reset rests on an enable that no rule requires to come |            | phase. Extend the synchronous reset rule   | (sign-off gatesim).                  |
   |        | from registers with reset. The failing case is a bank enable |            | to the unit gates, and give each reset's   |                                      |
   |        | formed from a counter without reset. It is unknown at        |            | minimum length in section 8.               |                                      |
   |        | power-up, the latch stays unknown through the reset, and     |            |                                            |                                      |
   |        | after the release the bank receives unknown clock edges in a |            |                                            |                                      |
   |        | four-state simulation and random loads in silicon. The rule  |            |                                            |                                      |
   |        | that a register whose synchronous reset acts whatever its    |            |                                            |                                      |
   |        | enable is never gated is stated for bank gates only, and the |            |                                            |                                      |
   |        | 4,105 flops under the unit gates are not covered by it.      |            |                                            |                                      |
   |        | Section 8 gives no minimum reset length, which the           |            |                                            |                                      |
   |        | requirements ask of the specification.                       |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G4     | Section 8 does not say what a reset of one domain alone does | error      | State in section 8 what each reset alone   | New directed test that loads the     |
   |        | to the configuration crossing, although the requirements ask |            | does to the core copies and to the toggle  | ring an even and an odd number of    |
   |        | for it. The core copies of the ring registers form a gated   |            | flag. For example, the core copies the     | times, applies each reset alone, and |
   |        | bank under the toggle-seen enable. If the register that      |            | ring registers once after a core reset     | compares the configuration used by   |
   |        | holds the last toggle seen resets to 0, a core reset alone   |            | ends, and a ring reset alone starts no     | the next search with the ring's      |
   |        | has an outcome that depends on the parity of earlier loads.  |            | copy.                                      | read-back.                           |
   |        | After an odd number of loads the core sees a toggle after    |            |                                            |                                      |
   |        | the release and copies the ring registers again. After an    |            |                                            |                                      |
   |        | even number it keeps its reset values, while the ring reads  |            |                                            |                                      |
   |        | back the loaded thresholds, hypothesis frequencies and       |            |                                            |                                      |
   |        | carrier enables. If the toggle flag resets to 0 on a ring    |            |                                            |                                      |
   |        | reset alone, a flag at 1 makes the core copy the ring's      |            |                                            |                                      |
   |        | reset values in mid-operation.                               |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G5     | The specification does not say which registers and memories  | error      | Add a table of the registers and memories  | Four-state reset simulation on the   |
   |        | have no reset, nor that no output reads one before it is     |            | without reset, each with the register with | final netlist with the core reset in |
   |        | written after a reset. After a core reset in mid-search, any |            | reset that qualifies it and the event that | mid-search, in mid-report and at     |
   |        | accumulator, tap, path metric or decision register without   |            | writes it before its first read. State     | power-up, checking that no report    |
   |        | reset holds values of the aborted search, and only the reset |            | what the report stream does across a core  | word is unknown while valid is high. |
   |        | of the pass sequencing keeps them from use. After a core     |            | reset in mid-report, and that a search     | Bench run core_reset on the final    |
   |        | reset in mid-report the 22-word report buffer holds a        |            | only uses a window written after the reset | netlist (sign-off gatesim).          |
   |        | partial report, and nothing says whether the report stream   |            | ended.                                     |                                      |
   |        | drops it or how the decoder sees the cut. At power-up the    |            |                                            |                                      |
   |        | sample and metric memories are unknown, and a search whose   |            |                                            |                                      |
   |        | window was not written wholly after the release reads        |            |                                            |                                      |
   |        | unknown samples. None of these cases changed with the gates, |            |                                            |                                      |
   |        | but the reset of the enables now also decides whether each   |            |                                            |                                      |
   |        | gated clock is known.                                        |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G6     | The statement that the merged and nested forms give the same | ambiguity  | Describe the latch phases of both forms as | Sign-off equiv on the final netlist, |
   |        | clock is right, but its reason is not. In the nested form    |            | they are, and name the unit enable as the  | and the clock gating checks of every |
   |        | the bank latch is transparent while the unit's gated clock   |            | net on the GATE pin of the unit's          | clone in the func mode at ss and ff. |
   |        | is low, which is the whole cycle when the unit gate is       |            | abd_clock_gate.                            |                                      |
   |        | closed, not only the low phase of clk. In a worked case the  |            |                                            |                                      |
   |        | unit enable falls for edge k + 1 while the bank enable rises |            |                                            |                                      |
   |        | for it. The merged latch samples 0 AND 1 and passes no edge. |            |                                            |                                      |
   |        | In the nested form the unit clock has no edge k + 1, and the |            |                                            |                                      |
   |        | bank latch follows its enable through that cycle while its   |            |                                            |                                      |
   |        | output meets a unit clock held low. At edge k + 2 both forms |            |                                            |                                      |
   |        | pass an edge exactly when both enables were high at the end  |            |                                            |                                      |
   |        | of the low phase. A glitch on either enable during the high  |            |                                            |                                      |
   |        | phase reaches neither gated clock, because the merged latch  |            |                                            |                                      |
   |        | holds, and in the nested form either the bank latch holds or |            |                                            |                                      |
   |        | the unit clock is low. The forms differ in timing only. The  |            |                                            |                                      |
   |        | merged enable has one more AND gate and a larger fan-out,    |            |                                            |                                      |
   |        | and it is sampled at the clone's clock pin, a clone delay    |            |                                            |                                      |
   |        | before the flops. The specification does not say which net   |            |                                            |                                      |
   |        | is the unit enable.                                          |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G7     | Section 8.3 says that every gated flop lies exactly one gate | error      | Say in section 8.3 that each gated flop is | Clock insertion and skew script on   |
   |        | below a leaf of the tree, while section 8.1 says that        |            | driven by a clone of its gate, which a     | the routed layout, listing the cell  |
   |        | cloning each gate at the leaves gives gated and free sinks   |            | branch drives in place of a leaf, and show | levels from the pin to each gated    |
   |        | the same depth, and Table 8.2 lists the clone after the      |            | the clone in Table 8.2 as an alternative   | sink.                                |
   |        | leaf. If a clone hangs below a leaf, the slowest levels of   |            | to the leaf.                               |                                      |
   |        | Table 8.2 add up to 0.63 + 0.74 + 0.74 + 0.49 + 0.41 + 0.49  |            |                                            |                                      |
   |        | = 3.50 ns, which uses the whole cap of 3.5 ns before any     |            |                                            |                                      |
   |        | balancing chain.                                             |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G8     | The tree plan of section 8.1 was measured on a placement     | serious    | Remeasure Table 8.2 on the placement of    | Clock insertion and skew script on   |
   |        | trial before the change and gives no count of clones. Table  |            | run gate-1, add the counts of clones, free | the routed layout at ss, with every  |
   |        | 8.3 puts 8,057 flops on clk behind gates and leaves 728      |            | leaves, branches and taps, and derive the  | sink behind a clone included, and    |
   |        | flops and 20 macro pins free. About 1,900 clones and at      |            | margin to the insertion cap from them.     | the skew at ff.                      |
   |        | least 47 free leaves make about twice the leaf-level cells   |            |                                            |                                      |
   |        | of the unit gates alone, so at least 195 branches and 17     |            |                                            |                                      |
   |        | taps are needed. That fits the 32 taps that four spines of   |            |                                            |                                      |
   |        | eight can drive, but more branches run at their fan-out of   |            |                                            |                                      |
   |        | 10 and toward their delay of 0.49 ns. The slowest path of    |            |                                            |                                      |
   |        | Table 8.2 is 0.63 + 0.74 + 0.74 + 0.49 + 0.49 = 3.09 ns,     |            |                                            |                                      |
   |        | which leaves 0.41 ns for the balancing chains and the ECO's  |            |                                            |                                      |
   |        | delay buffers. Route-3's chains came out up to 0.5 ns slower |            |                                            |                                      |
   |        | than their estimate, so the cap of 3.5 ns can be missed, and |            |                                            |                                      |
   |        | route-5 already gave a mean of 3.118 ns. The quantities to   |            |                                            |                                      |
   |        | measure are the clones per gate and sinks per clone, the     |            |                                            |                                      |
   |        | fan-out of every branch, tap and spine, the latest insertion |            |                                            |                                      |
   |        | delay at ss on the extraction including sinks behind clones, |            |                                            |                                      |
   |        | the skew over gated and free sinks, and the slew at every    |            |                                            |                                      |
   |        | clone output.                                                |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G9     | Section 8.1 does not say whether clones count as leaves for  | ambiguity  | State that clones are leaves for the       | Sign-off setup and hold at ss and ff |
   |        | the balancing chains and for the delay buffers of the ECO    |            | chains and the ECO buffers, that the GATE  | after the clock ECO, with the clock  |
   |        | stage. A chain or buffer at a clone's clock input delays its |            | and SCE checks of every clone are signed   | gating checks of every clone         |
   |        | latch, which moves the sampling of GATE later and makes the  |            | off at ss and ff after the clock ECO, and  | reported, and the sign-off slew      |
   |        | hold check of the enable harder at ff, by up to 0.5 ns for   |            | that the slew limit of the clone groups    | check.                               |
   |        | the ECO's buffers. The slew rule that sizes the clone groups |            | holds at ss.                               |                                      |
   |        | is stated at tt, while the sign-off checks slew at ss.       |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G10    | The threshold of eight flops assumes one clone for each      | note       | Derive the threshold from the measured     | Area report of run gate-1 against    |
   |        | bank. With 8,057 gated flops on clk and about 1,900 clones,  |            | flops per clone, and give the net area and | route-3, and power from the activity |
   |        | a clone drives about four flops. At about two multiplexers   |            | clock power of the change.                 | of the workload run.                 |
   |        | for each clone, the clones take about 3,800 multiplexer      |            |                                            |                                      |
   |        | areas against the 4,234 multiplexers removed, so the change  |            |                                            |                                      |
   |        | saves little area. Every clone's latch and clock pin also    |            |                                            |                                      |
   |        | draw clock power in every cycle, which the power statement   |            |                                            |                                      |
   |        | of section 8.3 leaves out.                                   |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G11    | A fix that moves the spare flop's CLK pin to the nearest     | ambiguity  | State that a fix attaches the spare flop   | Clock insertion and skew script and  |
   |        | leaf net adds a sink that the tree did not balance, and the  |            | to a free leaf with fewer than 16 sinks or | sign-off timing on a trial metal fix |
   |        | nearest leaf may already drive 16 sinks or the nearest       |            | to a clone net of the wanted gate with     | that connects one spare flop, made   |
   |        | clone 8. No spare cell can buffer or delay a clock, so a fix |            | fewer than 8, and that the clock and       | on a copy of the routed database.    |
   |        | in metal only cannot repair the skew that it causes. A flop  |            | timing checks are run again on the changed |                                      |
   |        | that must hold while an enable is low needs a clone net of   |            | layout.                                    |                                      |
   |        | the right gate, or the group's single mux2 as a hold         |            |                                            |                                      |
   |        | multiplexer, and the specification does not say which.       |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G12    | The spare flop is an sdfxtp_1, which has no reset and sits   | note       | Use an sdfrtp_1 as the spare flop of each  | Four-state reset simulation and scan |
   |        | on no chain. A fix that adds a control bit with it leaves    |            | group, or state both rules for a fix that  | shift simulation of every chain      |
   |        | that bit unknown after power-up unless a spare nor2 clears   |            | uses the sdfxtp_1.                         | after any metal fix.                 |
   |        | it through the synchronized reset. It also leaves a flop     |            |                                            |                                      |
   |        | outside full scan unless the same fix restitches a chain.    |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G13    | The specification gives no rule for the sign-off checks on   | error      | Name spare_* in the sign-off configuration | Sign-off equiv, timing and fanout    |
   |        | the spare cells. The spare flop has a tied clock, so timing  |            | as unobservable logic with a written       | checks on the final netlist with the |
   |        | can report it as an unclocked register with an unconstrained |            | reason, state that the constants of the    | spares present, and the scan target  |
   |        | endpoint, which the requirements count as a failure.         |            | tie cells leave no timed path through the  | script in CI.                        |
   |        | Equivalence sees 504 cells, 56 of them registers, that the   |            | spares, and count the spare flops apart    |                                      |
   |        | RTL does not have, and their open outputs make them          |            | from the chains.                           |                                      |
   |        | unobservable. The scan checks see 56 scan flops on no chain, |            |                                            |                                      |
   |        | while section 8.2 says that every flip-flop is a scan flop.  |            |                                            |                                      |
   |        | Each tie cell drives 17 input pins, which the fanout check   |            |                                            |                                      |
   |        | must accept.                                                 |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G14    | The bank gates are inserted by synthesis and have no RTL     | ambiguity  | State that the bank gates are a synthesis  | Sign-off equiv on the synthesized    |
   |        | instance, while the requirements put clock gates behind      |            | mapping of RTL enables without a wrapper,  | and final netlists, and the bench    |
   |        | wrappers. The RTL bench, the mutants and a four-state        |            | and that the netlist bench, equivalence,   | run on the final netlist (sign-off   |
   |        | simulation of the RTL never see these gates, so the          |            | timing and scan runs are the ones that     | gatesim).                            |
   |        | statement that the bench is unchanged because the register   |            | cover them.                                |                                      |
   |        | contents are the same in every cycle holds only where a      |            |                                            |                                      |
   |        | netlist run confirms it. Equivalence between RTL with hold   |            |                                            |                                      |
   |        | multiplexers and a netlist with gated clocks also needs its  |            |                                            |                                      |
   |        | rule for gated clocks stated.                                |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+
   | G15    | Table 8.3 names two of its columns Gates. The three bank     | note       | Name the first column of Table 8.3 Kind,   | Sign-off slew and capacitance checks |
   |        | gates on clk_ring and the wiring behind them follow no       |            | say where the clk_ring gates stand, and    | on clk_ring, and the floorplan       |
   |        | stated rule, because section 8.1 leaves clk_ring to the tree |            | recompute Table 9.1 from run gate-1 with   | script in CI (utilization).          |
   |        | builder. Table 9.1 comes from a synthesis made before the    |            | the spares.                                |                                      |
   |        | gates and the spare cells, while section 9.4 says that the   |            |                                            |                                      |
   |        | outline counts the spares.                                   |            |                                            |                                      |
   +--------+--------------------------------------------------------------+------------+--------------------------------------------+--------------------------------------+

The reading confirmed the main claims of the change. The merged and nested
forms give the same gated clock in every cycle, and the latch keeps a change
of either enable in the high phase of clk away from the gated clock. scan_en
opens every gate during shift, a flop with an asynchronous reset behind a
closed gate is cleared by the reset alone, and the first enable after the
release passes the same edge that the hold multiplexer would have taken. The
counts of Table 8.3 add up to 99 gates and 8,339 flops, the 4,234 removed
multiplexers equal the flops under the bank gates, the 732 free flops close
the total of 9,071, and the 6,786 flops of the lanes, estimator and
equalizer agree with Table 5.2. The spare cell groups come to 73.8 um2 each,
which gives the stated 504 cells and 4,134 um2, and the structural limits of
Table 8.2 leave room for the clones. The insertion delay, the skew and the
enable timing at the clones stay open until the routed layout is measured.

The reading used the table numbers of the version it read, in which the
clock gates were Table 8.3. They are now Table 8.4, and Table 8.3 gives the
tree by run. Table 3.2 gives what was done with each finding and what
covers it now. A cover marked open has not run on a layout with the gates.

.. table:: Table 3.2 Disposition of the findings on the register bank clock gates

   ===== ================================================== =====================================================
   Item  Taken into the specification                       Covered by
   ===== ================================================== =====================================================
   G1    section 8.2: scan_en changes only with clk held    scan_en settling check on route-9: clk held low
         low, capture cycle defined, hold-low time stated    14.956 ns at ss (limit 20 ns); no capture-cycle
                                                             simulation exists (open)
   G2    sections 1, 6.2 and 8.2: H = 3 as built, every     scan shift simulation of every chain on route-9's
         gate and clone on scan_en                           final netlist: 8 chains, 9,082 flops
   G3    not taken: no rule on the reset of enables         four-state reset simulation of gate-2's synthesized
                                                             netlist: 4,525 edges, none unknown
   G4    not taken: unchanged by the gates                  bench runs ring_reset and resets (findings R4, R16)
   G5    not taken: no register was taken out of reset,     bench run core_reset on both netlists of gate-1
         and no table of registers without reset exists      (sign-off gatesim), four-state reset simulation of
                                                             gate-2's synthesized netlist
   G6    section 8.3: latch phases of both forms, unit      sign-off equiv and rtl passed on run gate-1's
         enable named                                        clock tree database
   G7    sections 8.1 and 8.3: a clone is driven by a       clock insertion and skew script on route-9: 3.443 ns,
         branch in place of a leaf                           0.525 ns at ss
   G8    section 8.1: Table 8.3 gives the tree of gate-1,   clock insertion and skew script on route-9's routed
         gate-2, route-8 and route-9 at the tree stage       layout: 3.443 ns against 3.5 ns at ss
   G9    section 8.1: clones count as leaves for the        sign-off electrical passed on route-9; on route-11
         chains and the ECO buffers                          and route-13, with the 9 fF clone limit, sign-off
                                                             electrical and clocks passed (clock pin slew at tt
                                                             130.28 and 132.64 ps)
   G10   section 8.3: the threshold's reason and the        sign-off power on route-9: 147.6 mW, clock network
         clones' clock power                                 19.97 mW, at two searches a timeslot
   G11   not taken                                          open
   G12   not taken: the spare flop stays an sdfxtp_1        none
   G13   not taken                                          sign-off structure, equiv, constrained and lvs passed
                                                             on route-9 with the spares in; spare check
   G14   section 8.3: the bank gates have no RTL instance   sign-off equiv, rtl and gatesim (24 of 24) passed on
                                                             run gate-1's clock tree database
   G15   sections 8.3 and 9.1: column named, clk_ring       floorplan check in CI
         gates placed, outline from gate-2 with spares
   ===== ================================================== =====================================================

4. Review of the SRAM port clock gates
======================================

The changed second paragraph of section 7, which clocks each macro port
through its own clock gate, was read against the requirements, the kit's
behavioural model of ``sky130_sram_1kbyte_1rw1r_32x256_8`` and its typical
Liberty view by a reader with no part in the change. Six cases were worked
with a free and with a gated clock. They are a read, an idle cycle and a
read on one macro, a write and a read of one row in one cycle and in
successive cycles, entry into and exit from scan shift, a core reset in
mid-search, and the macro's pulse width, period, timing checks and
clock-pin power under the gated clock. The rest of the specification was
then read against the changed paragraph. Table 4.1 gives the findings.

.. table:: Table 4.1 Findings on the SRAM port clock gates

   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | Item  | Finding                                              | Severity   | Fix                                      | Covered by                     |
   +=======+======================================================+============+==========================================+================================+
   | M1    | A read of row r in cycle k is followed by a long     | serious    | Enable each gate with the select OR the  | Wrapper assertion in the       |
   |       | idle span, as when the window lies in the carrier's  |            | select of the cycle before, so that      | sign-off bench on RTL and      |
   |       | other macro. The macro's generator drives the word   |            | every access is followed by one          | gatesim on both netlists that  |
   |       | line from the latched select and clk low, so a       |            | deselected edge and the clock parks low  | every selected edge is         |
   |       | parked clk1 keeps row r open on port 1 while the     |            | with the port deselected.                | followed by a deselected one   |
   |       | writer reaches that row. The free clock closed it at |            |                                          |                                |
   |       | k + 1.                                               |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M2    | The arithmetic holds (9.59 pJ x 2 edges x 2 pins x   | error      | Mark 3.12 mW, 31.2 mW and the saving as  | Sign-off power on the final    |
   |       | 81.25 MHz = 3.12 mW a macro, 31.2 mW for ten). The   |            | estimates from the typical view, whose   | layout, reported as an         |
   |       | view gives that energy in every csb and web state, a |            | deselected figure is not characterized.  | estimate                       |
   |       | placeholder of its generator, whose control logic    |            | Keep 12 mW per SRAM for the IR drop.     |                                |
   |       | gates its internal clocks when deselected. The       |            |                                          |                                |
   |       | saving rests on a typical-only view and is not       |            |                                          |                                |
   |       | marked as an estimate.                               |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M3    | At the required four searches a timeslot, each       | error      | State the selected fraction of each port | Sign-off power on the final    |
   |       | search reads 3,648 pass words and about 140          |            | on the sustained workload, and the       | layout with the activity of    |
   |       | estimation words from its carrier's two macros. That |            | saving as about 30 mW of 31.2 mW less    | the sustained workload run     |
   |       | is about 15,100 reads on eight read ports in 46,875  |            | the clock power of the 20 gates.         |                                |
   |       | cycles, 4.0% a port on average and up to 8.1% on one |            |                                          |                                |
   |       | macro, not at most 2%. The gated sample read pins    |            |                                          |                                |
   |       | then draw about 0.5 mW.                              |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M4    | The claim that no output changes rests on the sample | ambiguity  | State that the picker takes a metric     | Directed test with one and two |
   |       | buffer's captured select. The two metric macros'     |            | word only in the cycle after its read of | idle cycles between picker     |
   |       | read port feeds the peak picker, and nothing states  |            | that macro, qualified by its own delayed | reads, on RTL and gatesim      |
   |       | that the picker takes dout1 only in the cycle after  |            | read select.                             |                                |
   |       | its own read, so a stale metric word under the gated |            |                                          |                                |
   |       | clock is not excluded.                               |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M5    | For a read in k, none in k + 1 and a read in k + 2,  | note       | The deselected edge of M1 restores the   | Sign-off bench on RTL and      |
   |       | the free clock leaves dout1 unknown in k + 1, so a   |            | unknown word after every access. Add an  | gatesim on both netlists       |
   |       | mask fault shows as X in the four-state runs. The    |            | assertion that a capture word reaches a  |                                |
   |       | gated macro holds the read word, which looks valid,  |            | lane only in the cycle after its macro's |                                |
   |       | and a mask fault passes wherever that word equals    |            | read.                                    |                                |
   |       | the expected one.                                    |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M6    | A write and a read of one row in one cycle both act  | ambiguity  | State that a read and a write never      | Directed test with a search    |
   |       | at the falling edge in the model, in two blocks of   |            | address one row in one cycle, with the   | window that ends at the write  |
   |       | free order, so dout1 gives the old or the new word.  |            | writer's guard distance, and that a read | index, on RTL and gatesim,     |
   |       | Separate gates at opposite macro edges drive clk0    |            | in the cycle after a write of its row    | with the model's collision     |
   |       | and clk1, so gatesim orders them by delay and can    |            | returns the new word. Give both outcomes | warning made an error          |
   |       | differ from RTL. The view gives no rule.             |            | in the interface datasheet.              |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M7    | In shift, scan_en opens both gates of every macro,   | note       | Tie the test enable of the macro gates   | Scan shift simulation through  |
   |       | yet no scan flop lies behind a macro gate. The port  |            | low and force their enable low while     | every chain, with no edge at a |
   |       | selects are scan flops that shift random bits, so    |            | scan_en is high, so that the macros get  | macro clock pin                |
   |       | every macro reads and writes random rows on each     |            | no edge in shift.                        |                                |
   |       | shift cycle, drawing about 9.6 mW at 25 MHz by the   |            |                                          |                                |
   |       | view, and leaves shift with its contents lost.       |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M8    | scan_en is a case constant in both modes, so its     | ambiguity  | State that scan_en changes only while    | Scan shift simulation that     |
   |       | path to the test enable of each gate is never timed. |            | clk is held low, because no mode times   | enters and leaves shift, on    |
   |       | A change within the latch's setup window before a    |            | its arrival at the gates.                | gatesim with timing checks     |
   |       | rising clk edge, on entry into or exit from shift,   |            |                                          |                                |
   |       | can pass a runt pulse to a macro pin, below the      |            |                                          |                                |
   |       | view's 0.8955 ns minimum pulse width.                |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M9    | The latch has no reset, and the change does not say  | ambiguity  | State that the core reset clears every   | Directed test with the core    |
   |       | that the port selects are reset. If the core reset   |            | port select and its delayed copy         | reset in each phase of a read  |
   |       | clears them at once in mid-search, each latch closes |            | asynchronously, that an access whose     | and a write and an access in   |
   |       | in the next clk low phase and a pulse already passed |            | edge has passed completes, and that the  | the first cycle after release, |
   |       | completes its access. A select without reset keeps   |            | macros keep their contents.              | on RTL and gatesim             |
   |       | its gate open in reset and leaves the macro clock    |            |                                          |                                |
   |       | unknown after power-up.                              |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M10   | The gated edge lags the free one. The select must    | ambiguity  | List the checks with their budgets.      | Sign-off slack and sram budget |
   |       | also be set up at the gate's clock pin, 0.29 to 0.49 |            | These are the enable setup and hold at   | script                         |
   |       | ns at ss ahead of the macro pin (table 8.2). The     |            | each gate, setup and hold at the macro   |                                |
   |       | half-cycle read starts at the gate's falling output, |            | inputs against the gated edge, and the   |                                |
   |       | whose delay comes out of the 6.154 ns phase, and the |            | read path from the gated falling edge of |                                |
   |       | later edge cuts hold at the macro inputs.            |            | clk1 to the capture flop.                |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M11   | The view's minimum pulse width (0.8955 ns) and       | note       | Scale both checks by the late factor and | Sign-off pulse width and       |
   |       | period (1.791 ns) are typical, and section 7 scales  |            | check them at every gated macro clock    | period checks in both modes    |
   |       | only delays and setup. Scaled by 1.79 they become    |            | pin in both modes.                       |                                |
   |       | 1.603 ns and 3.206 ns, against a 6.154 ns phase and  |            |                                          |                                |
   |       | a 12.307 ns period. The latch passes only whole clk  |            |                                          |                                |
   |       | pulses, so both hold if checked at the gated pins.   |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+
   | M12   | The change is not carried through. Section 5 names   | error      | Add the 20 port gates to sections 5, 8.1 | CI floorplan and scan script,  |
   |       | gates for the lanes, estimator and equalizer only,   |            | and 8.2 and to table 8.3, name them leaf | with the gate count and the    |
   |       | section 8.2 puts five gates on scan_en, table 8.3    |            | gates at the macro pins, and state that  | sink list                      |
   |       | counts 99, and section 8.1 counts macro pins as free |            | no copy is made.                         |                                |
   |       | sinks and clones for up to 8 sinks. Calling the      |            |                                          |                                |
   |       | one-sink gates clones leaves open whether a second   |            |                                          |                                |
   |       | copy is made.                                        |            |                                          |                                |
   +-------+------------------------------------------------------+------------+------------------------------------------+--------------------------------+

The reading confirmed these parts of the paragraph. The clock-pin power of
the free clock is 9.59 pJ on each of two edges of two pins at 81.25 MHz,
which is 3.12 mW a macro and 31.2 mW for ten, as stated. The latch is
transparent only while clk is low, so a gated pin sees whole clk pulses or
none, never a period shorter than 12.307 ns, and neither a change of select
nor a reset assertion while clk is high can cut a pulse short. In the kit's
model a selected port takes its address and select at the rising edge and
acts at the falling edge as with the free clock, and a read in the cycle
after a write of the same row returns the new word with either clock. An
idle cycle between reads changes only the unused capture word, which is
unknown with the free clock and the last word with the gate, and the sample
buffer masks it.

Table 4.2 gives what was done with each finding and what covers it now.

.. table:: Table 4.2 Disposition of the findings on the SRAM port clock gates

   ===== ================================================== =====================================================
   Item  Taken into the RTL or the specification            Covered by
   ===== ================================================== =====================================================
   M1    RTL and section 7: each gate's enable is the       sign-off bench, 16 of 16 runs on the changed RTL; the
         select OR its registered copy, cleared by reset     open word line is not in the kit's model, so no run
                                                             can show it
   M2    section 7: the figures are estimates from the      none
         typical view, 12 mW kept for IR
   M3    section 7 states the duty on the workload test at  make select-duty; sign-off power on route-13 at four
         four searches a timeslot (sample read ports 2.2    searches a timeslot: macros 120.57 mW, against
         to 3.4% of the cycles)                             route-6's 151.26 mW at two
   M4    not taken                                          sign-off bench and gatesim on gate-1's netlists
   M5    the trailing edge restores the unknown word        sign-off bench on RTL
         after each access in the kit's model
   M6    not taken                                          open
   M7    not taken: in shift the macros behave as with a    none
         free clock
   M8    section 8.2: scan_en changes only while clk is     scan_en settling check on route-9 (finding G1); no
         held low                                            gatesim run enters and leaves shift (open)
   M9    section 7: the registered selects are cleared      four-state reset simulation of the changed RTL's
         by the core reset                                   synthesized netlist: 4,525 edges, none unknown
   M10   not taken                                          SRAM budget script on route-9, both modes pass; sign-off
                                                             slack passed every SRAM path
   M11   not taken                                          sign-off clocks on route-9: the clk_ring items pass,
                                                             the core clock pin slew at tt is open (pending list)
   M12   sections 7 and 8.2 name the port gates             scan shift simulation on route-9's final netlist
   ===== ================================================== =====================================================
