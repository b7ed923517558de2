==============================================================================
Dahlonega-PRACH specification
==============================================================================

.. sectnum::

Design
======

Dahlonega-PRACH detects PRACH short preambles of 139 subcarriers for a
64T64R radio unit. One instance serves all 32 receive beams. Four identical
beam slices correlate each beam's subcarriers with the occasion's root
sequence, transform them into a 256-bin power delay profile and accumulate
power over up to 12 repetitions. The detector partition combines the
slices' profiles, estimates the noise floor, finds the strongest peak of the
cyclic-shift windows, interpolates its fractional delay and runs successive
cancellation with the slices, for up to 8 detections per occasion. Reports
leave through a queue at the south-east corner. Registers are reached over a
16-bit register ring on its own 250 MHz clock.

The kit is ASAP7. The main clock ``clk`` runs at 1,474.56 MHz (678 ps, 12
times the 122.88 MHz sample rate) at SS, 0.63 V, 100 C.

The ports, bus formats and registers are specified in the interface
specification. This document gives the function, the arithmetic, the
pipelines, the memories, the clocks and resets, the floorplan and the
budgets.

Levels and sizing
-----------------

The design is built at three levels. The slice is hardened once and placed
four times.

==================  ==============  =====================  ========  =========
Level               Module          Instances              SRAMs     Layers
==================  ==============  =====================  ========  =========
``prach_slice``     prach_slice     u_slice0 to u_slice3   18        M1 to M6
``prach_detector``  prach_detector  u_detector             3         M1 to M6
``prach_top``       prach_top       top                    75 total  M7, M8-M9
==================  ==============  =====================  ========  =========

The sizing parameter is ``LANES`` in ``prach_pkg``, the number of transform
lanes in a slice (1 or 2). A slice holds 16 + 2 x LANES SRAMs. The first
synthesis at full size gave 124,630 cells per slice with two lanes and
74,513 with one, and 14,161 in the detector. Two lanes would make about
520,000 cells in total and one lane about 320,000, so LANES is 1: 18 SRAMs
per slice and 75 in total, and a slice retires a repetition in 8,192 cycles.

Function
========

Frame of work
-------------

A *slot* is up to 12 *repetitions* of the preamble. In each repetition every
slice receives, for each of up to 4 frequency-multiplexed *occasions*, the
139 subcarriers of each of its 8 beams. A *transform* is the work on one
beam of one occasion in one repetition. The detector works on one occasion
at a time and reports each detection.

Stream order
------------

A stream beat carries two subcarriers (pair m holds subcarriers 2m and
2m + 1, m = 0 to 69). Subcarrier 139, the upper half of pair 69, does not
exist and its value is ignored. The tag gives beam, occasion and pair.

Within a repetition, occasions arrive in order 0 to occasion count - 1, and
within an occasion beams arrive in order 0 to 7, each as the 70 pairs in
order. The first beat of a slot carries the *slot mark*, pair code
112 + s in place of pair 0, where s is the slot number modulo 16. The mark
beat carries pair 0's data.

The transform sequence of a slot is therefore, for repetition r, occasion o
and beam b, the position ``q = (r x occasion count + o) x 8 + b``.

Root sequence and correlation
-----------------------------

The frequency-domain root sequence of occasion o with root u (1 to 138) is

.. math::

   x_u(k) = \exp(-j 2\pi\, p(k) / 139), \quad p(k) = u\,k(k+1)/2 \bmod 139

for subcarrier k = 0 to 138. The phase index is produced by two modulo-139
accumulators: ``a(0) = u``, ``p(0) = 0``, ``p(k+1) = (p(k) + a(k)) mod 139``
and ``a(k+1) = (a(k) + u) mod 139``.

The exponential table holds, at address p (0 to 138), the 32-bit word
``{E_q[15:0], E_i[15:0]}`` with ``E_i = round(32767 cos(2 pi p / 139))`` and
``E_q = round(-32767 sin(2 pi p / 139))`` (round half away from zero). The
table is loaded over the register ring (section on slice registers in the
interface specification). Addresses 139 to 255 are unused.

For input subcarrier ``Y = Y_i + j Y_q`` (16-bit signed) and table entry
``E`` the rotator computes ``Y conj(E)``:

.. code::

   re = Y_i E_i + Y_q E_q
   im = Y_q E_i - Y_i E_q
   x_i = sat16((re + 2^15) >>> 16)
   x_q = sat16((im + 2^15) >>> 16)

where ``>>>`` is an arithmetic shift and ``sat16`` limits to -32768 to 32767.
With the table words above, ``|Y| |E|`` stays below 2^31 and sat16 never
acts. It can act only for other words, such as -32768 in both halves.

Transform
---------

The transform input is ``x[n]`` for n = 0 to 138 and zero for n = 139 to
255. The transform is the unscaled 256-point inverse DFT,
``X[k] = sum x[n] exp(+j 2 pi n k / 256)``, computed by the radix-2-squared
decimation-in-frequency decomposition with 24-bit signed I and Q, exactly as
follows. Let a block of size L hold samples ``v[0..L-1]``. One radix-2-squared
step at size L (L = 256, 64, 16, 4) is:

1. First butterfly, for i = 0 to L/2 - 1: ``s[i] = v[i] + v[i + L/2]`` and
   ``s[i + L/2] = v[i] - v[i + L/2]``.
2. Trivial rotation: for i = 3L/4 to L - 1, ``s[i] = j s[i]``, that is
   ``(re, im) = (-im, re)``.
3. Second butterfly, within each half h (0, 1) at offset ``hL/2``, for
   i = 0 to L/4 - 1: ``t[hL/2 + i] = s[hL/2 + i] + s[hL/2 + i + L/4]`` and
   ``t[hL/2 + i + L/4] = s[hL/2 + i] - s[hL/2 + i + L/4]``.
4. Twiddle, for L > 4: the sample at position ``i = (L/2) k1 + (L/4) k2 + n3``
   (k1, k2 in 0, 1 and n3 in 0 to L/4 - 1) is multiplied by the coefficient
   ``C = (c_r, c_i)`` for angle ``theta = 2 pi n3 (k1 + 2 k2) / L``, with
   ``c_r = round(16384 cos theta)`` and ``c_i = round(16384 sin theta)``
   (round half away from zero):

   .. code::

      out_r = (t_r c_r - t_i c_i + 2^13) >>> 14
      out_i = (t_r c_i + t_i c_r + 2^13) >>> 14

5. Each of the four quarters (L/4 samples) is then processed by the step of
   size L/4, until L = 4, whose output is final.

The 256 outputs leave in position order, which is bit-reversed frequency
order: position j holds bin ``bitrev8(j)``. Positions 2m and 2m + 1 hold bins
k and k + 128 with k = bitrev8(2m).

No step can overflow 24 bits: every output component is bounded by the sum
of the input magnitudes, 139 x 2^15 x sqrt(2) < 2^23. The twiddle is applied
even where it is exactly 1 (c = 16384), which leaves the value unchanged.

Power and accumulation
----------------------

For each output bin the lane computes
``pw = min((X_i^2 + X_q^2) >> 15, 2^28 - 1)`` (28 bits). A preamble with
every subcarrier at amplitude 32767 gives a peak of about 2^27.2, and one
whose I and Q both reach full scale is limited to 2^28 - 1. The profile of
beam b and occasion o holds, per bin, ``P[b][o][k] = pw`` after
repetition 0 and ``P = min(P + pw, 2^32 - 1)`` after each later repetition.
The profile limit is never reached in use, because
12 x (2^28 - 1) < 2^32 - 1, so the lane limit is the only one that acts.

Slice combined profile and done beat
------------------------------------

When the last repetition of an occasion is accumulated in every beam, the
slice sends a *done* beat for that occasion with its slot number and an
error flag. The flag is set if any beat of the slot up to and including the
beat that completes the occasion's last transform (beam 7 of the last
repetition) is an ingress error, that is, a beat that sets a STATUS bit by
the table of section Ingress rules. That beat is normally the transform's
pair 69. When pairs are missing at the end of the transform, it is the beat
that makes the ingress complete the transform with zeros, which is a beat of
a later transform, a tag error or the next slot mark. Errors after that beat
set the flags of the slot's later occasions only. A slot mark that abandons
a slot is an error of the abandoned slot alone, so an error of an abandoned
slot does not set the flag in the next slot. Done beats of occasions that
complete together leave in occasion order.

On the detector's STREAM command for occasion o, the slice sends 256 profile
beats, one a cycle, in bin order 0, 128, 1, 129, ..., 127, 255, each holding
``S[k] = sum over the 8 beams of P[b][o][k]`` (35 bits).

Detector combined profile and noise
-----------------------------------

The detector adds the four slices' beats of equal occasion and bin and
stores ``C[k] = (S_0[k] + S_1[k] + S_2[k] + S_3[k]) >> 5`` (the 37-bit sum
fits 32 bits after the shift, so no saturation occurs). The noise floor is
``N = (sum over k of C[k]) >> 8`` and the threshold is
``T = max(THR_MIN, (N x THR_MULT) >> 4)``, with the register fields of the
interface specification.

Search
------

Let W be the window count and L the window length, both registers, with
W x L at most 256. Bin k belongs to window ``k div L`` if ``k < W x L`` and to
no window otherwise. A detection is the bin k with the largest ``C[k]`` among
bins that lie in a window with no detection yet in this occasion and have
``C[k] > T``. Ties go to the lowest k. When no bin qualifies, or after
MAX_DET detections, the occasion ends.

Interpolation
-------------

With ``a = C[(k - 1) mod 256]``, ``b = C[k]`` and ``c = C[(k + 1) mod 256]``,
taken from the profile as it stands at the detection, the curvature is
``v = 2b - a - c``. If v is 0 or negative the fraction is 0. Otherwise the
quotient and the fraction in sixteenths of a bin are

.. code::

   q = min(64, floor(64 |c - a| / v))
   f = sign(c - a) x F[q]

where F is the fraction table below. f lies in -8 to 8, and a positive f
means the peak lies after bin k. The values a, b and c are 32 bits wide,
``|c - a|`` is 32 bits, v is below 2^33, the dividend ``64 |c - a|`` is 38
bits, q is 7 bits (0 to 64) and F[q] is 4 bits. f leaves as a 5-bit two's
complement value.

The table follows the main lobe of the power profile. A noise-free preamble
whose delay lies d bins after bin k (0 <= d <= 1/2) gives neighbours in the
shape of ``P(x) = sin^2(139 pi x / 256) / sin^2(pi x / 256)``, so that

.. code::

   |c - a| / v = (P(1 - d) - P(-1 - d)) / (2 P(-d) - P(-1 - d) - P(1 - d))

which rises from 0 at d = 0 to 1 at d = 1/2. Quotient q then covers the
delays from ``d_q`` to ``d_(q+1)``, where the ratio is q/64 and (q + 1)/64,
and F[q] is the middle of that range in sixteenths, rounded to the nearest:
``F[q] = round(8 (d_q + d_(q+1)))``. F[64] is 8. The following table gives
F by ranges of q. It is generated by model/make_interp_table.py, which also
writes the RTL package and the model's copy.

==========  ==========
F[q]        q
==========  ==========
0           0 to 2
1           3 to 7
2           8 to 12
3           13 to 18
4           19 to 25
5           26 to 33
6           34 to 42
7           43 to 55
8           56 to 64
==========  ==========

A noise-free preamble must be reported within 1/16 bin of its delay. On the
ideal lobe the worst error of the table is 0.60/16 bin, at quotient 2, as
the generator prints it.

Cancellation
------------

The kernel for fraction f is 17 unsigned 16-bit coefficients ``K_f[d]`` for
offsets d = -8 to 8 (1.0 is 65536, so the largest value is 65535/65536). For
the detection at bin k, each slice reads the power ``pk_b = P[b][o][k]`` of
every beam, and then for d = -8 to 8, with ``j = (k + d) mod 256``, sets

.. code::

   P[b][o][j] = max(0, P[b][o][j] - ((pk_b x K_f[d]) >> 16))

and returns the updated sum ``U[j] = sum over b of P[b][o][j]`` (35 bits).
All reads of ``pk_b`` happen before any write. The detector then sets
``C[j] = (U_0[j] + U_1[j] + U_2[j] + U_3[j]) >> 5`` for the 17 bins and
starts the next search.

Reports
-------

Each detection gives one report with the occasion, slot, window
(``k div L``), bin k, fraction f and power ``min(C[k] >> 11, 2^21 - 1)``,
with C[k] read before the cancellation. After the last detection of an
occasion the detector sends one end report with the detection count, the
noise floor and the error flags. The report formats are in the interface
specification.

Slot identity and release
-------------------------

Every done beat and every release carries the slot number. The detector
collects the done beats of each occasion in a *set* and serves the occasion
when all four slices have sent its done beat with the same slot number.
A slice ignores a RELEASE whose occasion is not waiting for release or whose
slot differs from its own.

If the four slot numbers differ, the detector takes the newest, the one that
every other slot trails by 0 to 7 modulo 16. If no slot is newest in this way,
the slot of the done beat that completed the set is taken. For each distinct
trailing slot the detector sends a RELEASE naming that slot and then an error
report (code slot mismatch) for it, slot by slot in the order of the lowest
slice that holds each. The slices of the newest slot stay in the set, the
set's time-out restarts, and the detector waits for the other slices' done
beats of the newest slot.

The time-out counts from the first done beat of a set. When TIMEOUT x 256
cycles pass without all four, the detector sends an error report (code
time-out) with the slot of that first done beat, then releases the slices that
did report with one RELEASE for each distinct slot, and forgets the set.
Sets that need a mismatch or time-out treatment are taken one at a time,
lowest occasion first.

After the detections of an occasion end, the detector sends RELEASE with the
occasion's slot and then the end report. A slice does not accept the next
slot's beats for an occasion until that occasion is released (back-pressure
at the stream). Done beats that arrive for an occasion while it is served
start its next set. The detector serves occasions in cyclic order from the
one after the last served, taking the first whose set is complete and
agreed. After reset the detector starts with occasion 0.

When the occasion being served and the treatment of another set both have a
command or a report ready, the occasion goes first. Error reports can
therefore leave between the reports of the occasion being served.

Answer time-out
---------------

The detector also bounds its waits for the slices' answers: the 256 profile
beats of each slice after a STREAM, and the 17 updated sums of each slice
after a CANCEL. With TIMEOUT non-zero, an answer that is not complete
TIMEOUT x 256 cycles after its command left the detector abandons the
occasion: the detector sends an error report (code 3 for a STREAM, 4 for a
CANCEL, with the slices that had no beat waiting), a RELEASE of the occasion
and its slot to every slice, and the occasion's end report with its answer
time-out flag, and then serves the next occasion. STATUS bit 3 records it.
The interface specification, section Answer time-out, gives the fields and
the order.

The combiner takes profile beats only while the detector waits for a STREAM
answer and updated sums only while it waits for a CANCEL answer, each only
with the occasion in service, and holds its FIFOs empty between answers.
A beat of an abandoned occasion that arrives late is therefore dropped, and
every answer starts with the four FIFOs aligned, so that a FIFO overflow or
a disagreement spoils at most the occasion in which it happens. That
occasion's end report shows it in error flag 23 (and STATUS bit 2 as
before); an overflow also leaves the answer one beat short, so the occasion
then ends on the answer time-out.

The testbench measures the longest legal wait at the detector's ports,
from the cycle in which the STREAM or CANCEL stands on cmd_data to the cycle
in which the last slice's last answer beat stands on its sum input port
(figures longest_stream_wait and longest_cancel_wait). It is 270 cycles for
a STREAM (3 cycles to the farthest slice, 256 reads, the slice's adder tree
and 3 cycles back) and 81 cycles for a CANCEL in every run. The input
register, FIFO, adder and threshold add about 20 cycles inside the
detector. The reset value of TIMEOUT (65,536 cycles) lies far above these
waits, and any TIMEOUT of 2 (512 cycles) or more keeps legal answers clear
of the time-out.

The change is in the detector alone: a slice finishes an answer under way
whatever the detector does, and the detector drops the rest.

Configuration shadow and commit
-------------------------------

The roots, occasion count and repetition count are written into shadow
registers. A write of COMMIT with slot number s arms every addressed slice,
which copies the shadow into its active configuration at the next slot mark
of slot s. The host broadcasts COMMIT to all four slices in one ring write,
so every slice takes the new values at the same slot. A slot mark with any
other number keeps the active values. A shadow or COMMIT write that meets
the copy in one cycle acts after it. The copy then takes the old shadow
values, and a COMMIT write leaves the slice armed with its new slot number.
After reset the active and shadow values are those of the register table in the
interface specification.

Known limitations
-----------------

The design as built has the following limitations.

1. When a mark or a tag error cuts a slot short after an occasion's last
   transform has started, the occasion still sends its done beat, and the
   detector reports on data whose beam 7 holds zeros for the rest of that
   transform. The end report of the occasion shows the ingress error.
2. When the end of a repetition is lost, the slice drops the next
   repetition's beats up to the lost position and places the later ones one
   repetition early. The slot is then abandoned at the next mark, and the
   slice's occasions whose last transform had not started end on the
   detector's time-out or slot mismatch. A repeated last block of a repetition makes the
   next repetition all zeros up to that block, and the slot's last repetition
   is dropped.
3. A slice answer that arrives after its occasion was abandoned is dropped,
   unless it arrives while the detector waits for an answer of the same
   kind for the same occasion number, that is, at least one repetition
   later, in the next slot. It then enters that answer's sums. With
   TIMEOUT = 0 the detector waits for an answer without bound.
4. Four beats that disagree are added at slice 0's bin. The occasion's end
   report shows it (error flag 23), and the combiner is aligned again from
   the next answer on.
5. The hub holds at most 4 immediate error responses. A frame for this node
   that arrives while 4 wait is dropped without an answer (interface
   specification, section Register ring).

Units and pipelines
===================

Every SRAM has a register on each input and on its output, placed beside its
pins, so that no cycle holds both an SRAM access and a wire across a
partition. Every multiplier is cut into stages of about 500 ps of logic at
SS (section on budgets).

Slice
-----

Samples enter at the north edge and the profiles leave at the east edge.

==================  ============================================================
Unit                Function
==================  ============================================================
slice_ingress       stream handshake, tag check, slot mark, one 16-beat FIFO per
                    lane, transform q to lane ``q mod LANES``
lane_rotator        root index by two modulo-139 accumulators, table read,
                    product with the conjugate, 3 stages after the table
lane_ifft           256-point radix-2-squared delay-feedback transform, natural
                    order in, bit-reversed order out, three twiddle multipliers
lane_power          squares and scaling to 28 bits
slice_profile       16 profile SRAMs, pairing of bins k and k + 128, read-modify-
                    write accumulation, done beats
slice_combine       STREAM command: combined profile, one bin a cycle
slice_cancel        CANCEL command: peak power read, kernel multiply,
                    subtraction and updated sums
slice_regs          shadow and active configuration, commit, status, table access
==================  ============================================================

Ingress rules
~~~~~~~~~~~~~

The ingress keeps the expected position q and pair. The tag holds no
repetition, so every beat is placed in the repetition that the ingress
expects. A beat whose tag names an occasion at or above the occasion count
or a pair code of 70 to 111 is a *tag error*. The following table gives the
treatment of each kind of beat and the sticky STATUS bit that it sets.

===============================  ============================================  ======
Beat                             Treatment                                     STATUS
===============================  ============================================  ======
tag error                        current transform completed with zeros, then  0
                                 beats dropped until a slot mark
expected transform, higher pair  missing pairs completed with zeros            1
expected transform, lower pair   dropped                                       2
later transform of the slot      current transform completed with zeros, an    1, 3
                                 all-zero transform inserted for each skipped
                                 one, pairs before the beat zeroed
earlier transform of the slot    dropped                                       2
beat after the slot's last pair  dropped until the next slot mark              2
slot mark before the slot ends   slot abandoned, current transform completed   4
                                 with zeros
===============================  ============================================  ======

For a beat of a later transform, zeros inside a started transform (the
current one or the beat's own) set bit 1, and a wholly missing transform
sets bit 3. A transform cut short by a tag error or a mark sets bit 0 or
bit 4 alone.

After reset the ingress drops beats until a slot mark. A slot mark always
starts a new slot, and the mark beat is taken as pair 0 of the transform
that its tag names. When a mark abandons a slot, which it also does after a
tag error, the occasions whose last transform (beam 7 of the last
repetition) has not started are freed without a done beat. An occasion whose
last transform has started still sends its done beat, for data completed
with zeros and with its error flag set (section Known limitations).

Because the tag holds no repetition, a repeated last block of a repetition
counts as a later transform in the next repetition. When the end of a
repetition is lost, the next repetition's beats are dropped as earlier
transforms until a tag matches the expected transform again.

Because the ingress completes every transform in order, two lanes never work
on one profile SRAM. A beat for an occasion that still waits for its release
from the previous slot is held (ready low) until the release. Up to 8 beats
can enter the input buffer before smpN_ready falls, and none of them is
placed before the release.

Transform lanes
~~~~~~~~~~~~~~~

A lane takes one subcarrier a cycle from its FIFO for n = 0 to 138 and then
inserts zeros for n = 139 to 255 without waiting for input. Every stage of
the delay-feedback transform lets its stored results leave every cycle,
whether or not new samples arrive, and new samples fill the freed entries.
A pause in the stream in the middle of a transform therefore never holds
the previous transform's results inside the lane. The first stage's delay of
128 complex samples is held in a ``sram_1r1w_128x64``, the rest in flops.

A lane starts the next transform in the cycle after the previous
transform's last zero whenever its FIFO holds the next beat. At full input
rate a repetition of 32 transforms then takes exactly 16 x 256 = 4,096
cycles with two lanes. The throughput limit (8,192 cycles divided by the
lane count) leaves no room for a single idle cycle between transforms, so
no stage of the ingress or the lane may insert one in steady state.

Profile accumulation
~~~~~~~~~~~~~~~~~~~~

Beam b and occasion o go to SRAM ``4 (b mod 4) + o``, at address
``128 (b div 4) + (k mod 128)``. Each 64-bit word holds bin k in bits 31:0
and bin k + 128 in bits 63:32. A lane writes one word every two cycles, so a
single-port SRAM serves the read and the write of its read-modify-write.
Repetition 0 writes without reading. The kit SRAMs have no write mask, so a
write that changes one bin writes back the other as read.

Because each occasion owns four SRAMs, the stream and cancellations of one
occasion run while the lanes accumulate the others. The price is that a
cancellation reads and writes two beams in each SRAM, four accesses for each
bin.

Cancellation pipeline
~~~~~~~~~~~~~~~~~~~~~

The CANCEL beat names the occasion and the peak bin, and 17 COEF beats follow
it on consecutive cycles. The slice reads the 8 peak powers (two reads in each
of the occasion's four SRAMs), then for each offset reads both beams of each
SRAM, multiplies, subtracts, writes back and sends the updated sum, one bin
every four cycles. The first updated sum leaves the slice at most 12 cycles
after the CANCEL beat enters the slice's command input register.

Detector
--------

==================  ============================================================
Unit                Function
==================  ============================================================
det_combiner        one 8-entry FIFO per slice, pops when all four hold a beat,
                    checks occasion and bin agreement, adds, done beat capture;
                    takes only the awaited answer's beats, empty between
                    answers
det_profile         2 combined-profile SRAMs, occasions 0 and 2 in one and 1 and
                    3 in the other, word m holds bins m and m + 128
det_noise           noise floor and threshold of the occasion
det_search          one scan of 128 words per detection
det_interp          fraction by a six-step divider and the fraction table
det_kernel          kernel SRAM, 5 words per fraction
det_cancel_tx       CANCEL and COEF beats on the command bus
det_report          48-bit reports, credit flow to the report queue
det_ctrl            order of occasions and detections, slot agreement, time-outs
                    of done sets and of answers
det_regs            windows, thresholds, kernel access, round-trip monitor
==================  ============================================================

The round-trip monitor counts cycles from the CANCEL beat leaving the
detector's command output register to the first updated sum of each slice
entering the combiner's input register, keeps the largest value per slice,
and is read over the ring.

Top
---

The top holds channel logic only: top_station (pipeline registers of the
long buses), top_report_queue (32 entries of 48 bits, valid and ready at the
port, credits to the detector, and an output register that drives rpt_valid
and rpt_data straight from flops), top_ring_hub (ring framing and forwarding at
250 MHz, one Gray-pointer FIFO from ring_clk into clk for requests and one
back for responses, and the configuration master) and top_reset (both reset
synchronizers and the reset distribution). Synchronizers use the cell_sync2
wrapper and clock gates the cell_clock_gate wrapper (ICG cells whose test
enable is scan_en or test_mode). The clock gates that synthesis puts on
register enables in the partitions take scan_en as their test enable (power
plan, section Scan shift).

Memories
========

Every memory is a kit macro behind a wrapper module. No memory is built from
flops beyond the FIFOs named here.

==================  ====================  ===========  ===========  ==============
Wrapper             Macro                 Per slice    Detector     Contents
==================  ====================  ===========  ===========  ==============
sram_sp_256x64      fakeram_256x64        16           2            profiles
sram_sp_256x32      fakeram7_256x32       1 per lane   0            exponential
sram_1r1w_128x64    fakeregfile_128x64    1 per lane   0            transform delay
sram_sp_128x64      fakeram7_128x64       0            1            kernels
==================  ====================  ===========  ===========  ==============

All macros read synchronously: the data of an access at edge t is at the
macro output after edge t and is registered at edge t + 1. The kit gives
fakeram7_128x64 an empty stub and fakeregfile_128x64 a model with the wrong
ports, so the project writes both models. The shipped fakeram models OR a
write into the old word, which the sign-off simulation corrects. A write and
a read of one address of the register file in one cycle return the old word.
Every macro has only a typical Liberty view, so its timing carries a 10%
derate and every figure that rests on it is an estimate.

Each wrapper puts its macro's clock pin behind a clock gate, which passes
only the edge of an access: the gate's enable is the registered request,
and the register file's read and write clocks have a gate each. The pin
registers load only with a request, and the read data only in the cycle
after an access, so between accesses a wrapper holds its last word where the
macro's model gives x (power plan, measure 1).

Clocks, resets and modes
========================

=================  ==============  ======  ==================================
Name               Kind            Domain  Use
=================  ==============  ======  ==================================
``clk``            clock, 678 ps   main    partitions, stations, queue, hub core
``ring_clk``       clock, 4.0 ns   ring    hub ring side, asynchronous to clk
``rst_n``          reset, low      main    asynchronous assertion at the top
``ring_rst_n``     reset, low      ring    asynchronous assertion at the top
=================  ==============  ======  ==================================

The top synchronizes rst_n once and sends the released reset to every
partition through registers of equal depth (3), so that all partitions leave
reset in the same cycle. Partition flops use it synchronously. ASAP7 scan
flops have no asynchronous reset, so only the reset synchronizers use
asynchronous flops, and they stay out of the scan chains.

Reset of one domain alone
-------------------------

rst_n alone resets the slices, the detector, the stations, the report queue
and the hub's core side. The ring side keeps forwarding other nodes' frames.
It answers every request for this node that arrives while the core side is
in reset with an error response, and it answers every request that it had
accepted and not yet answered with an error response before discarding it.

ring_rst_n alone resets the ring side. While it is asserted, ring_out is
idle (frame low). Requests accepted before it are discarded without an
answer, and a core-side access in flight completes in the partitions but its
response is discarded.

A reset takes effect through the synchronizer and the distribution
registers, so the outputs of a domain reach their reset values within 4
edges of its clock after the reset is asserted (smpN_ready and rpt_valid
low, ring_out_frame low). Inside a partition, smp_ready and the other
control outputs take their reset values at the first clk edge at which the
partition's rst_n is low. The same path delays the release.

A reset clears registers only. The SRAMs keep their contents across rst_n,
so the exponential tables and the kernels need not be loaded again,
and the profiles are overwritten by repetition 0 of the next slot.

The ring side leaves reset between the fourth and the eighth ring_clk edge
after ring_rst_n rises, since its release passes a synchronizer. A frame
that starts within 4 cycles of the release is discarded without an answer,
exactly as during the reset, and a frame that starts 8 or more cycles after
it is answered. Either outcome is allowed in between. From then on,
requests for this node get an error response until both crossings have
restarted, and requests that start 16 or more ring_clk cycles after the
release of either reset are served normally. After rst_n rises, a request for this node that starts within 16
ring_clk cycles gets either an error response or a normal answer, because
the crossings can restart before the request reaches the core side. Both
outcomes are allowed, and the answer of a normal response is correct. Once the ring side is out of
reset, a request is left without an answer only in the case of limitation 5
(section Known limitations).

Either reset stops both crossing FIFOs on both sides. Each side stops its
reads and writes when it sees the other side's reset through a synchronizer,
and clears its pointers only after it has seen, through a synchronizer, that
the other side has stopped. No stale entry is replayed.

Minimum reset length
--------------------

rst_n must be held low for at least 64 clk cycles and ring_rst_n for at
least 16 ring_clk cycles. The longer of the two bounds is the crossing
handshake: a reset seen through a two-flop synchronizer in the other domain
(3 cycles there), the stop acknowledged back (3 cycles), and the pointers
cleared, which takes 6 ring_clk cycles (24 ns, 36 clk cycles) plus 6 clk
cycles. The distribution depth adds 4 clk cycles. 64 clk cycles (43.4 ns)
and 16 ring_clk cycles (64 ns) cover both with margin.

Modes
-----

The two modes are ``func`` and ``shift``. In func, test_mode and scan_en are
held at 0. In shift, both are held at 1, clk and ring_clk run at 10 ns, and
the functional ports are timed with the test budgets of the limits. Chains
never mix clk and ring_clk flops.

Budgets
=======

Stage budget
------------

A stage has 678 ps. The setup uncertainty takes 20 ps, the 5% late derate
about 34 ps, and the clock-to-output and setup of an RVT scan flop (SDFHx1 at
SS) about 130 ps. That leaves about 494 ps of logic and wire in a stage,
which the RTL rounds to 500 ps. Flops and clock buffers are RVT or LVT,
because SLVT flops alone would take most of the 28% SLVT cap. A station hop
holds about 150 ps of buffered wire across one partition and one channel
(about 200 um on M6).

Rescan round trip
-----------------

The round trip is counted from the CANCEL beat leaving the detector's
command output register to the farthest slice's first updated sum entering
the combiner's input register. The following table gives the plan, 18
cycles against the limit of 20.

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
detector output register to u_slice0 input register        3
slice, command input register to sum output register       12
u_slice0 sum output to combiner input register             3
Total                                                      18
=========================================================  ======

Report latency
--------------

Report latency is counted from the acceptance of a preamble's last
subcarrier. After that beat a lane needs about 400 cycles to finish the
transform and 140 more to drain it, so the done beat follows after about
540 cycles. The detector then needs 256 cycles for the combined profile and,
per detection, about 128 cycles of scan, 30 of interpolation and kernel
reads, 68 of cancellation and 18 of round trip, so about 2,200 cycles for 8
detections. One occasion thus reports within about 2,750 cycles (1.9 us)
whatever the input pace.

At full input rate with one lane the four occasions of the last repetition
end 2,048 cycles apart (8 transforms of 256 cycles), and the detector serves
them one at a time in about 2,200 cycles each. The backlog stays below 500
cycles, and the last report of occasion 3 leaves about 3,300 cycles (2.2 us)
after its last subcarrier, against the limit of 10 us (14,746 cycles). With
two lanes the occasions would end 1,024 cycles apart and the last report
would leave about 6,100 cycles (4.1 us) after its last subcarrier. The limit
assumes that the uplink controller keeps rpt_ready high. A report
held back at the port counts against the limit.

The limit applies to detection and end reports. Error reports are outside
it, because a time-out at the reset value of TIMEOUT alone lasts 65,536
cycles (44 us).

Throughput
----------

A slice retires one repetition (32 transforms) in 32 x 256 / LANES cycles,
8,192 with one lane, against the limit of 8,192 / LANES. The limit is met
only if the lane never idles between transforms at full input rate. The testbench
reports the figure as repetition_cycles.

Static IR drop
--------------

The 3% static IR-drop limit per rail is shared out as 0.5% in each
partition and 2.5% in the top grid, since the drops add. Power enters from
the bump array above the block, each rail's bumps 50 um apart on 16 um
pads, and the analysis is given feed points on the M9 straps under each pad.
The SRAM rows draw about 2.1 W/mm2 from the SRAMs alone and the die about
2.7 W/mm2 on average in the IR model, so M8 and M9 carry a dense mesh over
the whole die (section Power grid). The IR figures per SRAM instance are 2.0 mW for a
256x64, 1.2 mW for a 256x32 and 1.8 mW for a 128x64.

Verification
============

The reference model (model/prach_model.py) is bit-exact to this
specification outside the cases of the table below. Its generator writes
the stimulus, the configuration and the expected reports of every case into
tests/cases/. The self-checking testbench prach_tb drives the streams and
the ring, compares every report with the expected one and asserts the
round-trip and report-latency limits in every run with traffic. Each
partition is tested where it stands, by the top testbench.

The following table gives the cases in which the model departs from this
specification. A case that reaches one needs its expected reports taken
from the rules here.

==================================  ==============================================
Case                                Model
==================================  ==============================================
next transform after a partial one  sets STATUS bit 3 instead of bit 1
several trailing slots              sends the slot-mismatch reports in ascending
                                    slot order
time-out, no newest slot            not modelled, the case is refused
==================================  ==============================================

The sustained workload (4 occasions, 12 repetitions, 8 detections per
occasion) prints the figures below.

=====================  =========================================================
Figure                 Meaning
=====================  =========================================================
repetition_cycles      cycles from the first accepted beat of one repetition to
                       that of the next within a slot, after the first
                       repetition, largest over the four streams
lanes                  LANES
rescan_cycles          largest round-trip monitor value over the four slices
report_latency_ns      largest time from a preamble's last accepted subcarrier
                       to its report's transfer
=====================  =========================================================

Floorplan
=========

Outline
-------

Every partition stands against the north edge of the core, R0, from west to
east u_slice0 to u_slice3 and u_detector. Vertical channels of at least
8.10 um lie between them, a south channel of 11.88 um runs below them, the
top logic region of 20.52 um lies east of the detector, a strip of 4.32 um
west of u_slice0 holds the tie cells of its unused west inputs, and a strip
of 2.16 um above the partitions holds the buffers of the stream ports. Each
partition die adds 1.08 um on every side of its core, and so does the top
die. The partition origins lie on a grid of 0.576 um in x and 0.192 um in y,
the common multiples of the pin layers' pitches, so that every partition pin
is on a track of the top. A partition therefore stands up to 0.192 um below
the north strip, and the channels come out at 8.53 um.

The partition cores follow from the placed cell area at the utilization
targets (standard cells including taps, buffers and clock cells, excluding
fill and decap, over the core less the macro outlines). The figures in the
table below come from the runs "slice, repair settings" and "detector,
current RTL" of the run table (run record Slice at one lane). They are
estimates until the clock tree and routing are done.

==================  ================  ============  ===========  ===========
Level               Core (um)         Macros (um2)  Cells (um2)  Utilization
==================  ================  ============  ===========  ===========
``prach_slice``     203.58 x 170.10   11,868        13,711       60.2%
``prach_detector``  55.08 x 108.00    1,766         2,686        64.2%
==================  ================  ============  ===========  ===========

A slice at 60% needs 11,868 + 13,711 / 0.60 = 34,720 um2 of core. With a
slice core of W x H, the die is 4 (W + 2.16) + 57.24 + 4 x 8.10 + 20.52 +
2.16 um wide and H + 2.16 + 11.88 + 2.16 um tall. A 5:1 die and the core
area give H of about 170 um and W of about 204 um, which round to 630 rows
and 3,770 sites. With the west strip and an allowance of 0.576 um for each
partition on the pin grid and the north strip, the top die is
942.52 x 188.46 um (5.00:1), an area of 177,627 um2. The detector core is 55.08 x 109.62 um, 7 x 8.64 um
lower than the slice's (8.64 um being the common multiple of the row height
and the M4 and M6 pitches), so that its bus pins share the slices' M6 tracks.
In the routed build of commit 11a4878 the slice reached 61.0% and the
detector 63.3% utilization at placement.

The utilization targets are held at placement, where the core is sized from
them and CI measures them. The clock tree, hold repair and the ECO stage add
cells afterwards, as much as timing asks for, so a target held at the final
stage would move the outline with every repair. In the sign-off build of
commit 4f22ece the slice had 61.0% at placement and 62.8% at the final stage
(14,304 um2 of cells over 22,761 um2), by the sign-off command's figures. In
the closure build of commit c4944b1 the slice had 60.6% and the detector
64.8% at placement, and the detector 64.8% at the final stage (2,769.6 um2
of cells). In the final sign-off build (commit cd4f36f, whose partitions
the later commits leave unchanged) the slice has 60.6% at placement and
63.0% at the final stage (14,329 um2 of cells over 22,761 um2), and the
detector 64.8% at both (2,769.6 um2 over 4,272 um2).

Slice
-----

The 16 profile SRAMs stand in a north and a south row, 4.32 um inside the
core edge, which leaves a strip of rows for the stream and configuration
registers. Each row holds four pairs, one for each occasion, and each pair is
centred in its quarter of the width. The west SRAM of a pair is mirrored
(MY), so that both face a 10.8 um pin channel where the wrapper registers
sit.

The central band between the rows (77.46 um) holds the lane and the rest of
the logic. The lane's table and delay SRAMs stand upright as a pair in the
middle of the band, the table mirrored (MY) and the delay R0, with their
centres at one height and a 10.8 um pin channel between them. Their M4 pins
are reached along M4 from the registers in that channel, as in the profile
pairs.

The east and west bus pins are on M6 in five groups of 48 slots at 0.256 um,
from 46.32 um below the core top downwards: the own sum (group 0), the
feedthrough lanes 0 to 2 (groups 1 to 3) and the command bus (group 4).
Every partition uses the same slots, so that a bit leaves one partition at
the height where the next takes it.

Detector
--------

The three SRAMs stand R0 in one column, 30.24 um from the west core edge,
pins to the west. The combiner, noise and search logic fill the band west of
them and the report logic the strip east of them. The sum and command pins
use the slots of the slices. The detector is 62.10 um shorter than a slice,
and the room below it belongs to the top logic region.

Top
---

Stations are fenced where the bus plan puts them. The following table gives
their places.

=====================  ==============================================================
Stations               Place
=====================  ==============================================================
u_station_*_ch12       ch 1-2, over the height of the bus pins
u_station_*_ch23       ch 2-3, over the height of the bus pins
u_station_cfg_sK       south channel, 24 um wide, below the configuration pins of
                       u_sliceK
u_station_rspN_sK      south channel, 24 um wide, below the response pins of u_sliceK
=====================  ==============================================================

The placer keeps every cell that is not in a fence out of it, so the fences
are no larger than the stations need. The report queue, the ring hub and the
reset distribution are not fenced. The placer puts the queue and hub east of
u_slice3, below and beside the detector, next to their pins.

The top pins are placed as follows. Each smpN group lies on the north edge
above u_sliceN, in the slice's own order. rpt, ring_in, ring_out, ring_clk and
ring_rst_n lie on the south edge within 50 um of the east end. The scan ports
of each partition lie on the south edge below its west end, and those of the
top's own chains just west of the report pins. clk, rst_n, scan_en and
test_mode lie at the middle of the south edge.

Rows keep 1.08 um east and west of every macro and partition and 0.54 um
north and south of it. Every row segment, the short ones in channels and
beside macros included, has a tap at each end.

Spare cells
-----------

Every level carries islands of spare cells, so that a later functional fix
can be made in the metal layers alone, on the routed layouts with the base
layers kept. The following table gives the cells of one island and what a
small fix takes from them. A typical fix is a decode term, a multiplexer, an
enable or a sticky status bit.

====================  =====  ========  ===========================================
Cell                  Count  Kind      Use in a fix
====================  =====  ========  ===========================================
SDFHx1_ASAP7_75t_R    2      sdfh      a sticky status bit or a pipeline stage,
                                       the design's own scan flop
NAND2x1_ASAP7_75t_R   3      nand2     decode terms, and the hold loop of a
                                       sticky bit
NOR2x1_ASAP7_75t_R    2      nor2      decode terms of low-active conditions
INVx1_ASAP7_75t_R     3      inv       polarity, the complement of a select,
                                       and Q from the flop's QN
AOI22x1_ASAP7_75t_R   1      aoi22     a 2:1 multiplexer or a load enable, with
                                       an inverter
OAI22x1_ASAP7_75t_R   1      oai22     a multiplexer or enable of the other
                                       polarity
XOR2x1_ASAP7_75t_R    1      xor2      a compare, a parity bit or a conditional
                                       inversion
BUFx2_ASAP7_75t_R     1      buf       the long leg of a fix, or a split fanout
TIEHIx1_ASAP7_75t_L   1      tiehi     a constant 1 for a fix (a NAND2 used as
                                       an inverter, a set term), output open
TIELOx1_ASAP7_75t_L   1      tie       holds every spare input of the island low
====================  =====  ========  ===========================================

Every type already occurs in the placed layouts of release 1.3 and of the
present top, though not at every level (the top has no AOI22x1 or XOR2x1,
and the slice no tie cell of the LVT kind). The logic cells are RVT, the tie
cells are LVT and no SLVT cell is used. An island takes 132 sites
(7.128 um, 1.925 um2) and is placed as two abutting rows of 3.78 um, with
the tie cell and then the cells in the table's order. A sticky status bit
with its set, clear and reset terms takes one flop, an inverter, two NAND2
and a NOR2. A new register decode of many address bits takes more than one
island.

The cells are named spare_N_KIND_K, where N counts the islands of a level
from 0 and K the cells of one kind in the island (for example
spare_12_nand2_0). The tie cell is spare_N_tie, and its net spare_N_tie_lo
reaches all 31 inputs of the island. Every output is left open, with no net.
No limit of the constraints or the libraries binds the tie net's fanout, and
the placement stage's warning on each tie cell's many loads is expected.
The flow and the CI check of the spare islands read the mix, the tie cell
and the figures of each level from designs/spares.json.

Distance to an island
~~~~~~~~~~~~~~~~~~~~~

A fix with two gates in an island adds two legs of wire, one from the cut
net to the island and one back to the load. The added wire may take 10% of
the period (67.8 ps) at SS for both legs together. The fix's own gates take
about as much again (a NAND2x1 34.5 ps and an INVx1 29.3 ps, rising, at 20
ps input slew and 2.88 fF), so a fix costs about 132 ps, a fifth of the
stage. A larger share would leave fewer paths on which a fix can close.

The estimate takes the highest resistance and the highest capacitance of the
signal layers M2 to M5 in the kit's RC table, 46.2 ohm/um (M2) and
0.189 fF/um (M4). Each leg is driven by an x1 gate (NAND2x1 at SS, 20 ps
input slew) and ends on a NAND2x1 input (0.925 fF), whose delay grows with
the slower transition that it receives. The wire is an Elmore RC line, and
the vias (17.2 ohm from V1 to V3) add less than 0.1 ps each and are left out.
The rising edge is the worse one, since the NAND2x1 pulls up through about
6.4 kohm. The following table gives the cost of one leg.

================================================  ========  ========
Part of one leg (NAND2x1 driving, rising)         15.66 um  17.0 um
================================================  ========  ========
driver delay from the wire's load (3.0, 3.2 fF)   19.4 ps   21.0 ps
wire (Elmore)                                     1.7 ps    2.0 ps
receiving NAND2x1, from the slower transition     9.1 ps    9.8 ps
one leg                                           30.2 ps   32.8 ps
two legs                                          60.4 ps   65.6 ps
================================================  ========  ========

The receiving NAND2x1's slower input (B) and the 5% late derate of the
constraints add about 5 ps to two legs at 17 um, which then take 70.8 ps
before the derate and about 74 ps with it. The bound is therefore 15.5 um of
Manhattan distance from a placement site to the centre of the nearest
island. Where the
island's BUFx2 drives the return leg, the same share allows 22 um
(42.5 ps + 25.2 ps). The distance is taken straight, so a leg that must go
round an SRAM is longer than its distance.

Count and spacing
~~~~~~~~~~~~~~~~~

Islands stand on a square grid over the core of each level. The core is cut
into equal columns and lines, as few as keep the step within the pitch, and
each grid point lies at the centre of its cell. A grid point takes the
nearest spot within half a pitch, in x and in y, where a whole island stands
on rows outside the keep-outs below and keeps 1 um east and west and 0.5 um
north and south of another island. A point with no such spot gets no
island. In open rows the largest distance is then about one step. The pitch
is 15.12 um (56 rows) in the partitions. The top's south channel is 11.88 um
tall, so an island there stands up to 6.3 um from the channel's bottom row,
and the top's pitch is 13.5 um (50 rows) to keep that row within the bound.

The following table gives the islands of each level, from the conformance
check of the placement in the record build (run record Spare cells). The
share is of the standard-cell area at placement, taps and islands included.

==================  =====  =======  ========  ======  ===========  ==========
Level               Pitch  Islands  Area      Share   Largest      In keep-
                    (um)            (um2)             distance     outs
==================  =====  =======  ========  ======  ===========  ==========
``prach_slice``     15.12  108      207.85    1.51%   15.04 um     30.70 um
``prach_detector``  15.12  24       46.19     1.68%   14.01 um     15.42 um
``prach_top``       13.5   153      294.46    10.97%  15.09 um     185.84 um
==================  =====  =======  ========  ======  ===========  ==========

The largest distance is taken over the row sites outside the keep-outs, and
is below the bound of 15.5 um at every level. The last column gives the
largest distance from a site inside a keep-out, which the bound does not
hold (section Rules of the islands). In the slice these are the pin channels
between the SRAMs, in the detector the strip beside its SRAM column, and at
the top the station fences and the north strip above the partitions, which
holds only port buffers.

The partitions' share is within the guide of 1% to 2% of the cell area. The
top's is not: its 2,685 um2 of cells are spread over about 21,000 um2 of
rows in narrow channels, which are about 10% filled, and the distance bound
sets its count. The top's islands cost no outline and no timing, and their flops
sit on the 250 MHz ring_clk (run record Spare cells). A count
within 2% of its cells would leave sites some 35 um from an island, about
twice the share of the period that a fix may spend on its wires.

Utilization at placement counts the islands. The following table gives the
partitions' figures.

==================  ===========  ============  ===========
Level               Release 1.3  With islands  Target
==================  ===========  ============  ===========
``prach_slice``     59.4%        60.3%         60% +- 2
``prach_detector``  65.5%        64.4%         64% +- 2
==================  ===========  ============  ===========

The islands alone move the slice by about 0.9 points and the detector by
about 1.1 points, which would take the detector to 66.7%, outside its
target. The trade is made in the detector's clock gating (power plan,
measure 3). Release 1.3 gated only the SRAM wrappers' pin registers there,
since gating every enabled register took utilization down to 58.6%. With
the islands, synthesis also gates the enabled registers of u_interp,
u_search, u_noise, u_regs, u_ctrl and u_cancel_tx, and only u_combiner keeps
its hold multiplexers. This takes the synthesized area from 4,029 to
3,967 um2 and brings the detector back to 64.4%. Gating u_combiner as well
would take about 4 more points out, below the target. The gated registers'
later clock raises the mean arrival that the port budgets count from,
which costs the combiner's registered inputs some of their setup margin
(run record Spare cells).

Rules of the islands
~~~~~~~~~~~~~~~~~~~~

The layout flow creates the islands in the placement stage, after global
placement and scan stitching, and before repair and the clock tree. Each
island is fixed (FIRM) where it is created, on whole sites and clear of the
taps, and the legalizer then places the logic around it, so an island stays
on its two rows. Islands are never placed in the following places:

* within 2.0 um east or west and 1.0 um north or south of a macro or
  partition, which covers its halo (1.08 um and 0.54 um, where the rows
  stop),
* the pin channels between facing SRAMs (less than 12 um wide), which keep
  their rows for the wrapper registers and the transform's registers beside
  the SRAM pins,
* a strip narrower than 6 um between a macro and the core edge,
* placement blockages,
* the top's station fences (and 1 um around them), west strip and north
  strip.

At the top the islands go into the east logic region (report queue and ring
hub), into the vertical channels beside the bus station fences but not
inside them, and into the south channel where it is outside the fences.

Sites in these keep-outs are not held to the distance bound. A fix of the
logic in an SRAM pin channel, or in a station fence, takes the islands at
the channel's ends or beside the fence, up to about 30 um away, and the
reconnection then costs about twice its share of the period. Such a fix must
be a path with that much slack, or use the island's BUFx2 on the long leg.

Every spare input is tied low to its island's tie cell, and every output is
open. The gates and the tie cells are dont_touch and fixed. Repair, the clock
tree builder, the ECO stage and filler insertion therefore leave them where
and as they are. The spare flops cannot be dont_touch, because the tree
builder stops on a dont_touch sink. They are kept by being fixed in place
and by having no timing path that repair would work on, since D, SE and SI
are tied low and QN is open.

The spare flops' CLK pins are connected to the level's main clock (clk)
before the clock tree is built. Each flop is then a sink of the free
(ungated) register tree, balanced with its neighbours, and a metal-only fix
reconnects only D and QN. A clock pin connected after the tree would hang on
an unbalanced branch, which metal alone cannot balance.

At the top the spare flops are on ring_clk instead. The chip's port
budgets count from the mean clock arrival of the top's clk registers, and
306 spare flops spread over the channels would join that mean. In
development layouts of the top, flat timing missed setup at three of the
top's scan_out ports by up to 6.1 ps with them on clk, and met it with them
off clk (run record Spare cells). A tied clock pin would leave them
unclocked, which the sign-off command's constraint check fails. On ring_clk
they are sinks of a balanced tree, ready for a fix in the ring side of the
hub, and a fix in clk's domain (a station's pipeline) connects CLK by metal
to the nearest leaf net of clk, where it arrives unbalanced by up to a
leaf's skew. Such a fix is for a path with that much slack.

The spare flops are in no scan chain, so the chains, their lengths and the
scan ports stay as they are. A spare flop that a fix uses must be stitched
by metal into the chain of its neighbourhood (SI from the chain, SE onto a
scan_en net, QN on to the next flop), or the CI scan rule fails on it. Its
chain then grows by one flop, and the scan_en net that it joins takes one
more load.

Power grid
----------

The following table gives the supply straps of each level.

=========  ===============================  ======  ========  ==========
Level      Layer                            Width   Pitch     Cut pitch
=========  ===============================  ======  ========  ==========
partition  M1, M2 rails                     0.018   0.54
partition  M5 straps, over the SRAM bars    0.120   2.7
partition  M6 straps, the supply pins       0.288   5.4
top        M1, M2 rails in the channels     0.018   0.54      0.078
                                                              (to M7)
top        M7 straps in the channels        0.544   10.8
top        M7 straps over the partitions    0.544   1.28      0.34 x 0.08
                                                              (to M6)
top        M8 straps                        1.8     5.6
top        M9 straps, the supply pins       1.8     5.6       0.114
                                                              (to M8)
=========  ===============================  ======  ========  ==========

No signal is routed above M7, so the M8 and M9 straps are as wide as the
kit's rules allow (2 um at most), 1.0 um apart (the least spacing of long
edges), and each rail covers about a third of each layer: the bumps'
current spreads there before it reaches the M7 straps. The top routes no
signal over a partition, so M7 there carries straps of the two rails in
turn, 0.64 um apart, with a VDD strap on the middle of the partition's
supply pins. A partition's current enters the top grid through every pin
and strap crossing, and its pins (1.3 ohm/um) carry it no further than to
the nearest strap.

In a partition, an M5 strap that crosses an SRAM's M4 supply bars within
0.1 um of the SRAM's pin column gets no via there: the via's M4 landing
would stand 31 nm from the router's stub on the next signal pin, under the
40 nm end-of-line spacing, and the SRAMs have no layout of their own to join
the two. Each bar keeps the vias of the other straps that cross it.

Every cell that drives a clock net (tree buffers and inverters, and clock
gates, the SRAM clock gates among them) stands on an M5 strap pair with vias to both
rails of its row, within 4 um across and 4.32 um up or down of where the
tree builder put it, and two such cells on one pair keep a row between
them. A leaf buffer draws up to 90 uA, and 1.5 um of rail between it and
the nearest strap dropped 3.3 mV at TT, nearly the whole of a partition's
share.

Clock buffers that crowd together get straps of their own. Where the clock
buffers and inverters between two M5 straps and two M6 straps of a rail
add up to more than 3 um of cell width, a strap pair runs about halfway
between the straps from one M6 strap to the next. Each clock buffer as wide
as a BUFx16f or wider stands between its strap pair and a second pair
0.432 um away. The root buffer of a gated clock net is a BUFx12f, since the
tree builder's BUFx24 drives only a few leaves there and its own internal
power was two thirds of its draw.

Scan
----

The scan ports of chain k of a partition lie on its south edge below the
k-th column of flops. The top's own chains (18 on clk and 19 on ring_clk)
run west through the south half of the top's flops and back east through the
north half, so that both ends lie at their ports at the east end.

Port budgets
============

A hop runs from one register through at most one partition and one channel
to the next register, and has 658 ps (678 ps less 20 ps of setup
uncertainty). The following table gives the share of each part of a hop.

==========================================================  ======
Part of a hop                                               ps
==========================================================  ======
launch: scan flop clock-to-output, port buffer, short wire  130
channel crossing of up to 12 um with one buffer             40
feedthrough across one partition (M6, buffered)             348
capture: port buffer, short wire, scan flop setup           100
==========================================================  ======

The feedthrough share is what is left, 658 - 130 - 40 - 40 - 100 = 348 ps,
which holds the expected 150 ps of buffered wire with margin. The port
delays follow from the table and from the neighbour of each port, and count
from the mean clock arrival at the registers. The following table gives them
for both partitions.

=============================================  =========  ======  ======  ==============
Ports                                          Delay      Late    Early   Inside
=============================================  =========  ======  ======  ==============
slice smp_valid, smp_tag, smp_data             input      250     -25     428 ps
slice smp_ready                                output     250     0       428 ps
slice cfg_data, slice_id; detector cfg_data,   input      300     0       378 ps
rep_credit
detector sum0_data to sum3_data                input      558     30      100 ps
registered outputs (sum, rsp, cmd, rep)        output     528     0       130 ps
scan_in in functional mode                     input      320     0       358 ps
thru_in_0 to _2, cmd_in_data                   input      170     0       348 ps across
thru_out_0 to _2, cmd_out_data                 output     140     0
rst_n                                          input      170     0       488 ps tree
every port in shift mode                       both       3,000   0
=============================================  =========  ======  ======  ==============

The sample streams reach the slices straight from the chip's pins above
them, so a slice's stream ports take the specification's 240 ps and 10 ps of
pin stub. The configuration bus of a slice is registered in its station in the south
channel below the pins, and the detector's configuration bus and the report
credit come from registers of the ring hub and the report queue in the top
logic region beside the detector. Their clock-to-output and short wire stay
well inside 300 ps. The sums are
consistent along the bus. A registered output of a slice (528 ps) covers a
channel, the next slice's feedthrough and a second channel into a register
(40 + 348 + 40 + 100). A detector sum input (558 ps) covers a launch, a
channel, the last slice's feedthrough and a channel (130 + 40 + 348 + 40).
The released reset comes from the top's last distribution register beside the
partition's pin, so the reset tree inside the partition gets the rest of the
cycle.

The stream inputs of a slice may change 25 ps before the mean clock
arrival, which covers the skew between one slice's registers and the mean over
the whole block (flat timing showed about 20 ps for u_slice0 at FF). Every
other earliest arrival is 0 but that of the detector's sum inputs. A sum is
launched by a slice register and crosses the last slice's feedthrough, so it
arrives no earlier than that register's clock-to-output at FF (about 30 ps),
in both modes. At an input with an earliest arrival of 0, hold at FF needs
about 50 ps of delay, which costs about three times as much at SS. With
100 ps inside, the 5% derates on a tree of about 225 ps leave only some 8 ps
between the setup and the hold limit, so the inputs that take hold padding
have at least 300 ps inside.

At the top, the scan ports carry nothing in functional mode and are timed
with the report budget (300 ps each way), chain 19 against ring_clk.

Note that the command input of a slice feeds both the feedthrough and the
slice's own command register, and one input delay cannot describe both. It
is set for the feedthrough (170 ps). In u_slice0 the command arrives through
u_slice1's feedthrough, so that hop is bounded only by flat timing across the
levels, which must keep the command register beside the east edge.

RTL freeze
----------

The RTL is frozen at commit ddaef2d, the last commit that changed rtl/. The
full pass stood on it: every level synthesised, placed, routed and streamed
to GDS, sign-off run at every level, flat timing in both modes at SS and FF,
and line and branch coverage above 90% at every level. From freeze on:

- every change under rtl/ names in its commit message the report, review
  item or failing test that asks for it;
- CI runs the sign-off command's coverage check at every level with the
  bench (``make test``);
- the outline (section Outline), the bus plan (doc/bus_plan.rst) and the port
  budgets (section Port budgets) are those of the frozen RTL, and a change
  that moves a cell count by more than 2% of a level reopens them.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives each change under rtl/ since the freeze and the
failing case or check that asked for it.

=======  ==========================================================  ==============
Commit   Change                                                      Reason
=======  ==========================================================  ==============
aaf337a  The done beat's error flag covers the ingress errors up to  Design review
         the beat that completes the occasion's last transform       K1 and K2
         (section Slice combined profile and done beat). The
         ingress keeps one error bit per occasion for that
         transform, and the profile adds it to the flag.
a529c7e  The fraction comes from a quotient of 64 levels in          Model check of
         det_interp, mapped through the fraction table (section      a single
         Interpolation), in place of                                 preamble
         ``min(8, floor(8 |c - a| / v))``, which reported a          within 1/16
         noise-free preamble 2/16 bin off in 8 of 16 fractional      bin
         delays.
79d5407  Release 1.1: answer time-outs of STREAM and CANCEL, the     Known
         combiner's answer window, end-report flags 22 and 23,       limitations
         STATUS bit 3 (section Answer time-out)                      3 and 4; runs
                                                                     stream_stop,
                                                                     cancel_stop,
                                                                     late_return,
                                                                     overflow
d56109c  The window acts after the combiner's input register; a      Patch setup
         CANCEL's wait restarts when the CANCEL leaves               -48.8 ps on
                                                                     the sum
                                                                     inputs; run
                                                                     cancel_stop
=======  ==========================================================  ==============

Release 1.1 changes the detector alone. Its synthesis grew from 13,853 to
14,217 cells (2.6%), more than the 2% that reopens the outline, the bus plan
and the port budgets, so they were judged again on the patched layout
(run record Detector patch): the outline, pins and placement are the
release's, kept by the sign-off command's frozen check; the bus plan's
conformance check passes; every port path meets its budget in sign-off;
and the patched layout, at 66.1% utilization after 64.8% at placement,
needs no larger core.

The slice of commit aaf337a and the frozen RTL were each synthesised and
placed from an empty build folder by ``make check-slice``, with the results
below.

=============================  ============  ==============
Figure                         Frozen RTL    Commit aaf337a
=============================  ============  ==============
Cells after synthesis          75,371        74,902
Registers after synthesis      18,850        18,855
Utilization at placement       61.0%         61.0%
Setup slack at placement (SS)  +15.2 ps      +12.1 ps
SLVT share at placement        18.0%         21.2%
=============================  ============  ==============

The cell count moves by 0.6%, so the outline, the bus plan and the port
budgets stand. A timing query on the placed slice of commit aaf337a gives
the new flag registers at least 116 ps of setup slack. On commit aaf337a the
12 testbench runs pass, the sign-off command's bench and coverage checks
pass at the slice (lines 99.26%, branches 98.36%) and at the top (99.20%,
97.73%), and ``make equiv-slice`` proves the synthesis and placement
netlists of the slice equivalent to the RTL. The top's mutant check catches
27 of 30 mutants and 17 of 20 in control, as before the change, and none of
its mutants lies in the new flag logic. The routed slice and the full
sign-off runs were not repeated with this change.

The detector of commit a529c7e was synthesised to 13,856 cells (13,935 at
the freeze) and placed by ``make check-detector`` with a worst setup slack
of +22.2 ps at SS, +27.1 ps through det_interp. Its bench runs pass with a
report latency of 2,319 ns (2,254 ns before), since the divider takes six
steps.
