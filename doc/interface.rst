.. ============================================================================
.. interface.rst  ports, registers and reports of kottayam_abd
.. ============================================================================

=================================
Kottayam-ABD interface datasheet
=================================

1. Overview
===========

Kottayam-ABD (top module ``kottayam_abd``) detects GSM and EDGE access bursts
on four carriers of a GSM-R trackside receiver. It takes one stream of
half-symbol samples from the TRX front end, searches each selected timeslot of
each enabled carrier, and sends one report per searched timeslot to the
channel decoder. Configuration and status sit on the chip's register ring.

Everything that is visible at the ports is defined in this document. The
signal processing that produces the report contents is defined in the
specification (Kottayam-ABD specification, section 4), which also gives the
sample path and the cycle budget.

2. Ports
========

Every port is a scalar or a packed vector. The block has two clock domains,
``clk`` (81.25 MHz, 300 cycles per GSM symbol) and ``clk_ring`` (10 MHz,
asynchronous to ``clk``). Table 2.1 lists the ports.

.. table:: Table 2.1 Ports

   =============== ===== ====== ========= ==================================================
   Port            Dir   Width  Clock     Function
   =============== ===== ====== ========= ==================================================
   clk             in    1                core clock, 12.307 ns
   rst_n           in    1      async     core reset, active low
   sample_valid    in    1      clk       sample word valid
   sample_ready    out   1      clk       sample word accepted when high with sample_valid
   sample_data     in    36     clk       sample word (table 2.2)
   report_valid    out   1      clk       report word valid
   report_ready    in    1      clk       report word taken when high with report_valid
   report_data     out   32     clk       report word (section 5)
   report_first    out   1      clk       high with the first word of every report
   clk_ring        in    1                register ring clock, 100 ns
   rst_ring_n      in    1      async     ring reset, active low
   ring_in         in    1      clk_ring  ring data in
   ring_shift      in    1      clk_ring  shift enable
   ring_load       in    1      clk_ring  load strobe
   ring_out        out   1      clk_ring  ring data to the next block
   scan_mode       in    1                test mode, low in functional operation
   scan_en         in    1                scan shift enable, low in functional operation
   scan_in         in    8                scan chain inputs
   scan_out        out   8                scan chain outputs
   =============== ===== ====== ========= ==================================================

Both streams follow the usual valid/ready rules. A word moves at a rising
edge of ``clk`` at which valid and ready are both high. Once ``report_valid``
is high, it stays high and ``report_data`` and ``report_first`` stay unchanged
until the word is taken. ``sample_ready`` does not depend on ``sample_valid``
or ``sample_data`` in the same cycle. ``report_valid``, ``report_data`` and
``report_first`` do not depend on ``report_ready`` in the same cycle.

Table 2.2 gives the sample word. Each word carries one symbol of one carrier,
as two half-symbol samples, the first of which is the earlier one. Samples
are two's complement.

.. table:: Table 2.2 Sample word

   ======== ============ ==========================================================
   Bits     Name         Meaning
   ======== ============ ==========================================================
   7:0      i0           first sample, in-phase
   15:8     q0           first sample, quadrature
   23:16    i1           second sample, in-phase
   31:24    q1           second sample, quadrature
   33:32    carrier      carrier 0 to 3
   34       slot_start   this word is the first symbol of a timeslot
   35       frame_start  the timeslot that starts here is timeslot 0; read only with slot_start
   ======== ============ ==========================================================

3. Operation
============

3.1 Sample buffer and timeslots
-------------------------------

Each carrier has a circular buffer of 512 words. The word accepted for
carrier c is written at that carrier's write index, which starts at 0 after a
core reset and steps by one (modulo 512) with every word of the carrier.
Words are written whether or not the carrier is enabled.

A word with ``slot_start`` set is the strobe word of a timeslot, and its
write index is the timeslot's start S. Each carrier keeps a timeslot number.
A strobe word with ``frame_start`` set sets it to 0, and any other strobe word
adds one, modulo 8. A timeslot is *numbered* when its strobe word is the
carrier's first strobe word with ``frame_start`` since the core reset, or
comes after it. The timeslot number of a timeslot that is not numbered is
unknown, and that timeslot is never searched.

3.2 Search requests
-------------------

At each strobe word of carrier c, the timeslot that started two strobe words
earlier on that carrier becomes a search request when all of these hold:

* that earlier timeslot is numbered,
* bit n of the carrier's timeslot mask is set, n being that timeslot's number,
* the carrier is enabled,
* the echo field is 0.

So the first two strobe words of a carrier after a core reset never make a
request. The request carries the carrier, the start S and the timeslot
number. Requests are served one at a time in the order in which they were
made. A carrier can hold at most two requests, counting the one being
searched. A further request of that carrier is dropped and counted in
``drop_count``.

A search reads words S + 6 to S + 252 of its carrier (modulo 512). Strobe
words of one carrier are expected 156 or 157 words apart, so the request is
made about 312 words after S. If the second strobe word after S comes fewer
than 253 words after S, the end of the window is not yet written, and if it
comes more than 511 words after S, the start has been overwritten. The
report of such a timeslot carries no meaning.

3.3 Overwrite guard
-------------------

``sample_ready`` is low in every cycle in which, for some carrier with a
request waiting or being searched, the carrier's next write index equals the
start S of its oldest such request. The guard acts on every carrier at once,
because ``sample_ready`` cannot depend on the carrier of the word that is
offered. In every other cycle from the third rising edge of clk after
``rst_n`` rises (section 6.1), ``sample_ready`` is high, except while an echo
word is in flight (section 3.5). Each cycle in which the guard goes from
released to holding adds one to ``stall_count``. At the nominal rate of one
word per carrier per 300 clk cycles, the guard never holds. When the decoder
stalls, the guard holds the input before a carrier can make a third request,
so ``drop_count`` rises only when strobe words of a carrier come closer than
about 100 words. Both counters change one clk cycle after their event.
``detect_count`` counts a report with the detect flag at the edge at which its
header enters the report buffer.

3.4 Reports and the search time
-------------------------------

A search ends with its report (section 5), which is placed in a report buffer
of 22 words. A search whose report finds too little room waits until there is
room. The words of a report enter the buffer one a cycle, and the request
retires at the edge after its last word enters. The next request is then
taken. With the buffer empty, the request retires n edges after the edge at
which ``report_valid`` rises with the header, n being 1 or 11. Words leave the
buffer in order on the report stream.

The search time of a request is counted in clk cycles from the edge at which
its strobe word is accepted, or from the edge at which the previous report's
last word is taken if that is later, to the edge at which its own last report
word is taken. With ``report_ready`` held high it is at most 8,000 cycles,
whatever the number of hypotheses (Kottayam-ABD specification, section 6.2).

A search uses the configuration in force when it starts: the carrier's
threshold, the frequency words and the loop shifts are copied at that time.

3.5 Echo mode
-------------

Echo mode measures the sample path at the ports. When the echo field is set
to 1, strobe words make no new requests. Echo mode becomes active at the
first edge that ends a cycle in which the echo field is 1, no request is
waiting or being searched and the report buffer is empty with
``report_valid`` low. While it is active, every accepted word is written as
usual and also read back through the sample path of lane 0 with frequency
word 0, so the echo word on ``report_data`` equals bits 31:0 of the accepted
word, with ``report_first`` high.

Timeslot numbering and the strobe history go on in echo mode, so the first
strobe words after it ends can request timeslots that began during it. A word
accepted at the edge at which echo mode becomes active is not echoed.

In echo mode ``sample_ready`` goes low at the edge at which a word is accepted
and rises again at the edge at which its echo word is taken, so only one word
is in flight. If the word is accepted at rising edge A, ``report_valid`` rises
at edge A + 8. Three of these eight cycles lie outside the sample path: the
step from the input register to the read address register, the second
half-sample, and the report register. The sample-path latency is therefore
8 − 3 = 5 cycles. When the echo field returns to 0, echo mode ends after the
word in flight has been taken.

4. Register ring
================

4.1 Segment and load
--------------------

The block's ring segment is a shift register of N = 109 + 16 H bits, H being
the number of Doppler hypotheses (parameter ``HYPOTHESES`` of the package
``abd_pkg``, 3 as built, so N = 157). At a rising edge of ``clk_ring`` with
``ring_shift`` high and ``ring_load`` low, every bit moves one place towards
bit 0, ``ring_in`` enters at bit N − 1, and ``ring_out`` shows bit 0 (it is
the output of the bit-0 flip-flop). A host therefore writes a field by
shifting its bits in least significant bit first, and the first bits shifted
out are the status fields.

At a rising edge of ``clk_ring`` with ``ring_load`` high, the configuration
registers take the configuration fields of the segment, the status fields of
the segment take the status snapshot, and ``ring_shift`` is ignored. The
configuration fields of the segment keep their values.

The core copies the configuration registers at most 6 clk cycles after the
load edge, and at that same time captures its status counters into the
snapshot. A readback therefore shows the status as captured at the previous
load, or at a ring reset after it (section 6.2). Two loads must be at least 2
clk_ring cycles apart (one cycle without ``ring_load`` between them), so the
core has copied one load before the next changes the registers. The ring's own
load after a ring reset (section 6.2) counts as a load for this rule. A load
while ``rst_n`` is low reads a status of 0. A load at the moment ``rst_n``
falls, or within 6 clk cycles of its rise, can read a status that is changing,
and only that readback is affected.

4.2 Fields
----------

Table 4.1 gives the bit map and defaults. Bit positions are within the
segment. The defaults are also the reset values of the configuration
registers and of the segment's configuration fields.

.. table:: Table 4.1 Ring segment fields

   ================== =========================== ========= ==========================================
   Bits               Field                       Default   Meaning
   ================== =========================== ========= ==========================================
   15:0               detect_count (status)       0         reports with the detect flag, saturating
   23:16              drop_count (status)         0         dropped requests, saturating
   31:24              stall_count (status)        0         overwrite guard stalls, saturating
   32                 echo                        0         echo mode (section 3.5)
   36:33              carrier_enable              1111      bit c enables carrier c
   40:37              kp_shift                    4         proportional shift of the frequency loop
   44:41              ki_shift                    12        integral shift of the frequency loop
   45 + 8c +: 8       threshold[c], c = 0..3      144       detection threshold, metric code
   77 + 8c +: 8       slot_mask[c], c = 0..3      00000001  bit n selects timeslot n of carrier c
   109 + 16h +: 16    frequency[h], h = 0..H−1    table 4.2 hypothesis phase step, two's complement
   ================== =========================== ========= ==========================================

The frequency word is the phase step of a hypothesis per half-symbol sample,
in units of 2^-20 cycle, so one unit is 0.5166 Hz. The defaults place the
hypotheses 500 Hz apart around zero, F = round((h − (H − 1)/2) × 500 Hz ×
2^20 / 541,666.7 Hz), as table 4.2 gives.

.. table:: Table 4.2 Default frequency words

   === ====================================
   H   frequency[0] to frequency[H − 1]
   === ====================================
   3   −968, 0, 968
   4   −1452, −484, 484, 1452
   5   −1936, −968, 0, 968, 1936
   === ====================================

5. Reports
==========

One report leaves for every search. It is one header word when nothing was
detected, and eleven words when a burst was detected: the header, the
frequency word and nine soft-bit words. ``report_first`` is high with the
header and low with the other words, so a decoder that lost its place finds
the next header. An echo word (section 3.5) is a report of one word with
``report_first`` high.

.. table:: Table 5.1 Header word

   ======== ============ =============================================================
   Bits     Field        Meaning
   ======== ============ =============================================================
   3:0      words        words in this report, 1 or 11
   11:4     metric       peak metric code (specification, section 4.4)
   20:12    lag          timing advance in half symbols, 0 to 335
   23:21    hypothesis   Doppler hypothesis of the estimate, 0 to H − 1
   25:24    sequence     0 TS0, 1 TS1, 2 TS2, 3 when nothing was detected
   28:26    timeslot     timeslot number
   30:29    carrier      carrier
   31       detect       peak metric code at or above the carrier's threshold
   ======== ============ =============================================================

When nothing is detected, lag, hypothesis and metric are those of the largest
metric code found. When a burst is detected, the hypothesis and sequence are
those chosen at full precision (specification, section 4.5), which can differ
from the hypothesis of the peak.

.. table:: Table 5.2 Frequency word

   ======== ============ =============================================================
   Bits     Field        Meaning
   ======== ============ =============================================================
   15:0     frequency    final frequency of the loop, same unit as table 4.1
   31:16    seed         frequency word of the chosen hypothesis
   ======== ============ =============================================================

Soft-bit word k (k = 0 to 8) holds data bits 4k to 4k + 3 of the burst's 36
data bits, bit 4k + j in bits 8j + 7:8j. Each is an 8-bit two's complement
value between −127 and 127, never 0. A negative value decides a data bit of
1, and the magnitude is the confidence.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` clears the core domain at once and asynchronously. It is released
through a two-stage synchronizer: the core leaves reset at the second rising
edge of clk after ``rst_n`` rises, and runs from the third. ``sample_ready``
and ``report_valid`` are low from the moment ``rst_n`` falls. ``sample_ready``
rises at the third edge, so a word offered then is accepted at the fourth
rising edge of clk after ``rst_n`` rises. ``rst_n`` must stay low for at least
2 clk cycles.

A core reset alone empties the request queue, the report buffer and every
search, sets the write indices, timeslot state and status counters to 0, and
marks every timeslot as not numbered. A report that was being sent is lost,
and the first word after the reset carries ``report_first``. The core then
copies the ring's configuration registers once, within 6 clk cycles of
leaving reset, whatever the number of earlier loads, and with that copy
captures its counters, which are then 0, so a readback shows 0 until the next
capture. If the ring is in reset at that time, the core keeps its own
defaults, which are what those registers hold, and copies at the ring's own
load (section 6.2). The ring domain is not affected.

6.2 Ring reset
--------------

``rst_ring_n`` clears the ring domain at once: the configuration registers and
the segment's configuration fields return to their defaults and the status
fields of the segment to 0. It is released through a two-stage synchronizer
in the ring domain. ``ring_in``, ``ring_shift`` and ``ring_load`` are ignored
until the third rising edge of clk_ring after ``rst_ring_n`` rises, which is
the first edge at which they act. At that same edge the ring makes one load
of its own. That load only signals the core to copy the configuration
registers, which already hold their defaults. It moves no bit of the segment,
so a shift at that edge moves every bit as usual. A ``ring_load`` at that edge
acts as any other load and signals the core once. ``rst_ring_n`` must stay low
for at least 2 clk_ring cycles.

From the fall of ``rst_ring_n`` until its copy after the own load, the core
keeps the configuration that it last copied, whatever the number of earlier
loads, and it takes the defaults within 6 clk cycles of the own load. A load
less than 4 clk cycles before ``rst_ring_n`` falls may go uncopied, and the
core then keeps its earlier configuration until the own load. Within 4 clk
cycles of the fall the core captures its status counters into the snapshot,
so a ``ring_load`` at the first edge reads the counters as they stood at the
reset. The own load captures them again with its copy. Searches that are
running keep the configuration they started with.

6.3 Both resets
---------------

With both resets asserted together, each domain behaves as in 6.1 and 6.2,
and the core ends with the defaults whichever reset ends first.

7. Shared resources
===================

Table 7.1 lists the places where two requests can meet on one address or
resource, with the outcome.

.. table:: Table 7.1 Collisions

   ========================================= ===============================================================
   Case                                      Outcome
   ========================================= ===============================================================
   ring_load with ring_shift                 the load acts and the segment does not shift
   ring_load at the ring's own load          one load, one copy by the core
   write and search on one buffer word index never at one address while the second strobe word after S comes
                                             253 to 511 words after S (section 3.2), because the guard stops
                                             the write (section 3.3). Outside that range the word read can
                                             be undefined and the report carries no meaning
   two carriers' requests at once            impossible, since one word carries one carrier
   request of a full carrier                 dropped and counted (section 3.2)
   request at the edge at which the          accepted, since the retired request no longer counts
   carrier's searched one retires
   echo field set during a search            the search and its report finish first (section 3.5)
   load during a search                      the search keeps its configuration (section 3.4)
   report buffer full                        the search waits; requests queue and the guard may stall input
   metric write and picker read              never together: picking starts after the last metric write
   ========================================= ===============================================================

8. Scan
=======

``scan_mode`` high selects test mode. The reset synchronizers are then
bypassed, so ``rst_n`` and ``rst_ring_n`` act directly on their domains.
``scan_en`` high shifts the eight chains, and it opens every clock gate.
Chain 7 holds the ring domain and chains 0 to 6 the core domain. In
functional operation both inputs are held low. The chains are stitched by
the layout flow, so ``scan_out`` is low in the RTL.
