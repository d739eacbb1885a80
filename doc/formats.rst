==========================================
Sweep Detector Data Formats and Arithmetic
==========================================

This document fixes the sweep-detect format, the sample streams, the fixed-point arithmetic of the
receive path, and the records exchanged between the units. The bit-exact model and the RTL both
follow it, and the testbench compares them on it. Constant names refer to the shared package
``sweep_pkg`` (``rtl/sweep_pkg.sv``), which holds their values.

1 Sweep-Detect Format
=====================

1.1 Golay pair
--------------

The frame uses a Golay complementary pair of length 64, Ga and Gb, built by the recursive
construction of Golay (M. J. E. Golay, "Complementary series", IRE Transactions on Information
Theory, 1961) in the delay-and-weight form used for efficient correlators (S. Z. Budisin,
"Efficient pulse compressor for Golay complementary sequences", Electronics Letters, 1991). The
pair is defined here as the time-reversed impulse responses of the correlator of section 3.4, with
stage delays D = (1, 8, 2, 4, 16, 32) chips and weights W = (+1, +1, -1, +1, -1, +1)
(``GOLAY_D1`` to ``GOLAY_D6``, ``GOLAY_W1`` to ``GOLAY_W6``). Because both the transmitter
and the receiver derive the pair from these constants, no sequence table is stored.

1.2 Frame
---------

A frame is 129 BPSK chips at 240 Mchip/s, two samples per chip at 480 MS/s, so 258 samples
(537.5 ns). The code c[0..127] is Ga[0..63] followed by Gb[0..63]. The chips are differentially
encoded, t[0] = +1 and t[k+1] = t[k] * c[k] for k = 0 to 127, so that the product of a chip and
its predecessor carries the code whatever the carrier phase and frequency offset. Each chip is held
for two samples. Frames start at least 1 us (480 samples) apart.

The chip rate is half the sample rate so that the lag-two product of section 3.3 compares two
samples taken one chip apart whatever the sampling phase. At one sample per chip, a sampling phase
of half a chip mixes neighbouring chips and the wanted part of the product falls to about 0.27 of
the signal power.

1.3 Sample word and lanes
-------------------------

Each sample is a 16-bit word {I[7:0], Q[7:0]}, both rails two's complement. LVDS data pair k of a
stream carries bit k of the word (pairs 15 to 8 carry I[7:0], pairs 7 to 0 carry Q[7:0]), one word
per bit period of 2.083 ns. The forwarded clock runs at 240 MHz and its edges coincide with the bit
transitions (edge-aligned DDR, assumed for the radio).

During deskew training every data pair carries the same PRBS-7 sequence s[n] = s[n-6] xor s[n-7]
(x^7 + x^6 + 1), in phase at the radio's pins, so each training sample word is 0x0000 or 0xFFFF.

2 Sample Streams in clk_a
=========================

Both streams enter the receive path in clk_a, four samples per cycle. Lane i of a cycle carries the
sample with index n = 4b + i, where b counts clk_a cycles from the release of the clk_a domain
reset. Lane 0 is the oldest sample of the cycle. The index counter is shared by both streams, is
``INDEX_BITS`` (32) bits wide and wraps (every 8.9 s). Every unit of the receive path runs every
clk_a cycle without a stall. A stream that has no valid data in a cycle (before its calibration
ends, or while stream B's crossing is empty or being recentred) presents zero samples in that cycle
and marks the cycle as one without data, and the index still advances. The marks are the capture's
valid flag for stream A and the B crossing's live flag for stream B. All receive-path state is
cleared by the clk_a domain reset and only by it.

A data word in clk_a is 64 bits, lane i in bits [16i+15:16i].

Two indices are compared through their difference modulo 2^``INDEX_BITS``, read as a signed
number, so that index a lies at or after index b when (a - b) mod 2^32 is below 2^31. The hold-off
end, the noise block, the restart indices, the timing offset and the window edges and close below
are all formed and compared in this way. None of them spans more than a few thousand samples, so a
sweep that crosses the wrap gives the same records as one that does not.

3 Receive Arithmetic
====================

All operations are on integers. ``>>>`` is an arithmetic right shift (rounding toward minus
infinity). round_s(v) means (v + 2^(s-1)) >>> s. clamp(v, lo, hi) saturates. Samples with a
negative index are zero.

3.1 DC removal
--------------

DC removal runs per rail on blocks of four samples. With the state D_0 = 0 and x the input rail:

- m_b = round_10(D_b), the mean in quarter LSB (``DC_FRAC`` 12 less ``DC_Y_FRAC`` 2)
- y[4b+i] = 4 x[4b+i] - m_b, an 11-bit signed value in quarter LSB
- S_b = x[4b] + x[4b+1] + x[4b+2] + x[4b+3]
- D_(b+1) = D_b + S_b - m_b, held in ``DC_STATE_BITS`` (21) signed bits

S_b in LSB and m_b in quarter LSB are both four times the block mean, so the state sums the
block mean of y. The DC left in y therefore averages to zero, and the pole is 1 - 2^-10 per block
(``DC_SHIFT``, 10), a time constant of 1024 blocks. D stays within -524,800 to 520,703 and y within
-1020 to 1020 for any input. A mean rounded down to a whole LSB leaves up to one LSB of DC in y,
and a state that follows S_b << 10 through a rounded step stops inside its rounding dead band,
which leaves up to 1/4 LSB. Either residue sets the CFO error at input levels 8 and 12 (*Sweep
Detector Specification*, section 4.4).

3.2 Channel filter
------------------

The channel filter is a symmetric FIR of seven taps, h = (-4, 6, 34, 56, 34, 6, -4), per rail. Its
sum of h[k] * y[n-k] is 19 bits signed, and the rounding takes out the two fraction bits of y with
the filter's own seven:

- f[n] = clamp(round_9(sum over k = 0..6 of h[k] * y[n-k]), -128, 127)

The noise sums of section 3.6 take the same filter with ``NOISE_FRAC`` (2) more fraction bits, so
that the rounding of f does not add to the gap noise:

- g[n] = clamp(round_7(sum over k = 0..6 of h[k] * y[n-k]), -512, 511)

3.3 Differential product
------------------------

The product is taken at a lag of two samples (``DIFF_LAG``), one chip:

- pI = fI[n]*fI[n-2] + fQ[n]*fQ[n-2]
- pQ = fQ[n]*fI[n-2] - fI[n]*fQ[n-2]
- dI[n] = clamp(round_6(pI), -511, 511), dQ[n] likewise (``DIFF_SHIFT``, ``DIFF_MAX``)

The frequency offset of section 3.8 takes the product before its rounding, clamped so that its
rounding is d:

- uI[n] = clamp(pI, -511 * 64 - 32, 511 * 64 + 31), uQ[n] likewise, so that dI[n] = round_6(uI[n])

3.4 Golay correlator pair
-------------------------

With A_0[n] = B_0[n] = d[n], and for stage k = 1 to 6 with delay D_k chips and weight W_k:

- A_k[n] = W_k * A_(k-1)[n] + B_(k-1)[n - 2*D_k]
- B_k[n] = W_k * A_(k-1)[n] - B_(k-1)[n - 2*D_k]

Ca[n] = A_6[n] and Cb[n] = B_6[n], per rail, are exact in 16 signed bits. The frame metric is
M[n] = Ca[n-128] + Cb[n], exact in 17 signed bits per rail. For a frame whose last chip occupies
samples n-1 and n, both M[n-1] and M[n] reach 128 times the chip product.

The same pair correlates u into Mu[n], exact in 23 signed bits per rail (``CFO_METRIC_BITS``). The
correlator is linear, so Mu = 64 * M + E, where E is the correlation of the residual
u - 64 * d. The residual lies in -32 to 31 and equals the low six bits of p read as a signed
number, or 31 and -32 where d is clamped at 511 and -511. The RTL forms Mu that way, which keeps
the pair for u at 6 + k bits in stage k.

The energy of the products that enter M[n] is

- P[n] = sum over j = 0..127 of (dI[n-2j]^2 + dQ[n-2j]^2), 26 bits unsigned,

so ``|M[n]|^2`` <= 128 * P[n] always holds, with equality only for a noise-free frame of
rectangular chips at its peak. After the channel filter a clean frame reaches about 0.75 to 0.85
of the bound.

3.5 Detection
-------------

``|M[n]|^2`` = MI[n]^2 + MQ[n]^2 (33 bits). A sample n passes when both hold:

- P[n] >= ``P_MIN`` (32)
- ``|M[n]|^2`` * 2^``RHO_SHIFT`` >= ``RHO_NUM`` * 128 * P[n], with ``RHO_SHIFT`` 6 and ``RHO_NUM`` 7

Both sides of the second test scale with the fourth power of the input level, so the test does not
depend on the receive level. The search runs over the samples in index order:

- Idle: a sample n that passes, with n greater than the hold-off end, starts a search with
  n0 = n and best = n.
- Search: for n = n0+1 to n0+``LOOKAHEAD``-1 (``LOOKAHEAD`` 16), best = n when ``|M[n]|^2`` >
  ``|M[best]|^2`` (ties keep the earlier sample). At n = n0+``LOOKAHEAD``-1 the detection is
  reported with peak p = best, the hold-off end becomes p + ``HOLDOFF`` (128), and the search
  returns to idle. Samples inside a search are not tested for a new start.

The hold-off end starts below every index after reset.

3.6 Noise
---------

The noise is measured on the fine filter output g in the gap before the frame, as the energy of
the 128 samples ending with block b less their mean:

- R_b = sum over n = 4b-124 .. 4b+3 of (gI[n]^2 + gQ[n]^2)
- SI_b = sum of gI[n] and SQ_b = sum of gQ[n] over the same samples
- N_b = R_b - ((SI_b^2 + SQ_b^2) >> 7), 27 bits unsigned (``NOISE_BITS``), never negative

The gap of a detection with peak p in block b_p = p >> 2 is the window of N_g with
g = b_p - 66 (``NOISE_LAG``), and N = N_g. The window ends at least 261 samples before the peak, so
it lies before the frame, and starts at most 391 samples before it, so it lies after the previous
frame when frames are at least 480 samples apart. The mean is removed because the DC removal
leaves a residue of a few LSB after each frame (the frame's chips do not sum to zero), which at
25 dB and above would otherwise dominate the noise and pull the SNR several dB low.

A detection has gap noise only when its window lies after the clk_a reset (g >= 31 counted from
the reset, so p >= 388 before the index first wraps) and its stream had data in every cycle g - 31
to g (section 2). A peak in blocks 0 to 96 after a wrap keeps its gap like any other, because the
blocks before it were measured. Every other detection has no gap
noise, whatever its window holds. Zero samples that a stream presents without data would otherwise
read as a quiet gap and give an SNR far too high.

The log of a gap is G = L(max(N, ``NOISE_FLOOR``)), with L of section 3.7. ``NOISE_FLOOR`` (136)
is the quantization noise that the gap of an 8-bit input holds at least: 1/12 LSB^2 per rail at
the input, through the filter (sum of h[k]^2 / 2^14 = 0.339) and on the scale of g (16), plus
1/12 of an LSB of g per rail, over 127 degrees of freedom and two rails. A quieter gap (an input
that does not move, for example) would otherwise read as almost no noise and give an SNR far above
what 8-bit samples can carry.

3.6.1 Noise average
^^^^^^^^^^^^^^^^^^^

The receiver noise of a stream is taken as constant over a sweep, so the gap logs of the sweep's
detections are averaged. The average A has ``NOISE_AVERAGE_FRAC`` (4) fraction bits and a count
c. Both are 0 after the ``clk_a`` reset. The detections of a stream are taken in index order, and
for each one with peak p:

- When a restart index r lies after the previous detection's peak and r <= p, c = 0.
- A detection without gap noise keeps A and c.
- Otherwise, with v = G * 16, c = 0 when c > 0 and \|v - A\| > ``NOISE_GATE`` * 16 (48 * 16).
  Then c = min(c + 1, 16), 16 being 2 to the power ``NOISE_AVERAGE_SHIFT`` (4), and
  A = A + ((v - A) >>> e_c), with e_c the position of the leading one of c. The noise log is
  Ln = ((A + 8) >> 4) - 128 * ``NOISE_FRAC``.

The weight of a new gap is thus 1 after a restart and halves at counts 2, 4, 8 and 16. The gate
restarts the average at a gap that differs by more than 2.26 dB, which is about four times the
scatter of one gap. Such a gap holds either signal (a frame less than 1 us after the previous one,
or an early frame after a late one) or a changed noise level, and either way it must not enter
the average of the gaps before it. The 128 * ``NOISE_FRAC`` takes out the scale of g.

A window message that opens a window (section 4.1) and carries another tag than the previous one
that did, or is the first to open a window after the ``clk_a`` reset or after a flush of the window
unit, gives the restart index s + ``T_NOM_A`` - ``WIN_EARLY`` (s + 277 - 48), with s the stamp of
its window. That is the first peak a window of stream A accepts, and both streams use it. Every
message whose restart index a peak has reached arrives in ``clk_a`` before that peak is reported,
for the same reason that a window opens before the detections it accepts (*Sweep Detector
Specification*, section 5.1), so the rule does not depend on when a message arrives.

3.7 SNR
-------

The base-two logarithm L(x), in 1/64 octave, is 0 for x = 0. Otherwise, with e the position of the
leading one of x, m the six bits that follow it (zero-padded when e < 6), and
T[m] = round(64 * log2(1 + m/64)) for m = 0..63:

- L(x) = 64*e + T[m]

With Lm = L(``|M[p]|^2``) and the noise log Ln of section 3.6.1, a detection with gap noise takes

- snr = clamp((((Lm - 2*Ln) * 385 + 2048) >>> 12) + ``SNR_OFFSET``, 1, 255), with ``SNR_OFFSET`` 122

and a detection without gap noise takes snr = 0 (``SNR_NO_GAP``). The lower clamp
(``SNR_MEASURED_MIN``) keeps code 0 for the detections whose SNR was not measured. The SNR code is
in 0.25 dB steps, and code 64 stands for 0 dB per-sample SNR at the input (``SNR_OFFSET`` holds the
calibration measured on the model).

3.8 Frequency offset
--------------------

The CFO is the angle of Mu[p] (section 3.4) times the gain G = ``CFO_GAIN`` / 4096 (4277 / 4096),
found by CORDIC vectoring in ``CORDIC_ITERS`` (14) iterations. The peak p is the one that M found.
The gain takes out the low reading that the channel filter causes (*Sweep Detector Specification*,
section 4.4), and it is carried by the angle constants. x and y are ``CORDIC_BITS`` (25) signed and
wrap. The angle z counts in 2^-(16+F) of a turn, with F = ``CFO_FRAC`` (4), and is held in 17 + F
signed bits. Its constants are the following.

- a_i = round(2^(16+F) * G * atan(2^-i) / (2*pi)) for i = 0..13, and
- H = round(2^(15+F) * G), half a turn times the gain.

The steps are the following.

- Start, with MI and MQ the rails of Mu[p]: if MI < 0, x = -MI and y = -MQ, with
  z = 2^(F-1) + H when MQ > 0 and z = 2^(F-1) - H otherwise. Else x = MI, y = MQ and z = 2^(F-1).
- Iteration i = 0..13, from the previous x, y: if y >= 0, x += y >>> i, y -= x >>> i,
  z += a_i, else x -= y >>> i, y += x >>> i, z -= a_i.
- cfo = clamp(z >>> F, -32768, 32767).

The 2^(F-1) in the start value rounds the result to the nearest code. Because the scaled half-turns
either way differ, the start takes the sign of MQ. An angle within 1/(2G) of a turn gives its code
directly, and a larger one saturates at the end of its own sign instead of wrapping. The sums in z
stay below 0.82 of a turn, inside its 17 + F bits. Each rail of Mu is at most 128 * 32736 =
4,190,208 in magnitude, so x stays below 1.647 * sqrt(2) * 4,190,208 < 2^24 and ``CORDIC_BITS``
(25) never wraps.

The product spans two samples, so one code step is 480 MHz / 2 / 65536 = 3.662 kHz, and the code
covers +-120 MHz. With G = 4277/4096 the end codes (32767 and -32768) stand for every angle beyond
+-114.9 MHz before the gain.

3.9 Timing offset
-----------------

The offset of a detection is clamp(p - stamp - T, -32768, 32767), in samples, with the stamp of its
window (section 4) and the nominal delay T of its stream, ``T_NOM_A`` (277) for stream A and
``T_NOM_B`` (322) for stream B. T is a delay from the stamp to the peak of a frame on time at the
pins, through the receive path, and for stream B through one latency of its crossing into clk_a.
The stamp is a multiple of four, so the offset resolves one clk_a cycle against the radio's strobe.
The offsets that frames on time at the pins read on each stream are derived in *Sweep Detector
Specification*, section 10.2.

4 Windows and Records
=====================

4.1 Stamps and windows
----------------------

The frame-start strobe is synchronized into clk_a, and its rising edge stamps the index of lane 0 of
that cycle. The scheduler in clk_sys sends one window message per frame, holding the slot, the sweep
tag and the buffer number. On each message the window unit opens one window per stream with the most
recent stamp s, accepting peaks in [s + T - ``WIN_EARLY``, s + T + ``WIN_LATE``], with ``WIN_EARLY``
48, ``WIN_LATE`` 56 and T the stream's nominal delay of section 3.9. A message with no new stamp
since the previous one opens no window and is counted.

The window accepts offsets from -48 to +56 samples (-100 ns to +117 ns). Both edges come from the
1 us limit on the result. A frame early by more than about 54 samples on one stream and missed on
the other would push its result past 1 us, because the miss record comes at the other window's
close, which does not move with the frame. The late edge sets how long every window stays open,
so it also sets when a missed last frame and a stop of clock A can close the sweep.

A detection belongs to the open window whose range contains its peak. The first detection of a
window gives its record, of kind detect. Later detections in that window, and detections that fall
in no open window, give no record and are counted. A window with no detection closes once the
search has passed index s + T + ``WIN_LATE`` + ``LOOKAHEAD``, with a record of kind miss.

The scheduler sends a window message only while its window is younger than 64 clk_sys cycles, so
that the message reaches clk_a before the next frame start. A window whose message was not sent by
then closes as lost at its timeout. While the clk_sys side of the record crossing is in reset, the
window unit drops its windows, the records it holds and its record queue, because the scheduler
restarts its sweep tags.

4.2 Frame record
----------------

Each window gives exactly one record per stream, sent from clk_a to clk_sys. The record
(``frame_record_t``) has the fields below.

========== ====== ===================================================================
Field      Bits   Content
========== ====== ===================================================================
stream     1      0 for stream A, 1 for stream B
slot       8      slot of the window
tag        2      sweep tag of the window
kind       2      0 detect, 1 miss, 2 lost (set by the scheduler at a clock A stop or timeout)
peak       32     peak index p (0 for miss and lost)
stamp      32     stamp of the window
restart    8      restart count of the stream at the record
snr        8      SNR code (0 for miss and lost, and for a detection without gap noise)
cfo        16     CFO code (0 for miss and lost)
offset     16     timing offset (0 for miss and lost)
========== ====== ===================================================================

4.3 Window message
------------------

The window message (``window_msg_t``) carries the slot (8 bits), the sweep tag (2 bits) and the
snippet buffer number (1 bit).

5 Sweep and Ranking
===================

A sweep begins at a rising edge of sweep start. Each following frame start takes the next slot,
from 0, and the sector ID on the control lines at that frame start. The sweep is complete at the
frame start that fills the slot count. Frame starts beyond the slot count take no slot and are
counted.

A slot's key is formed once both streams' records are in (a lost record stands in for a missing
one). A slot is detected when either stream's record is a detection. Its SNR is the larger of the
two streams' SNR codes, counting 0 for a miss or lost record. The key is {detected, snr}, 9 bits.
Slots are ranked by key, higher first, and equal keys by slot, lower first. The rank of a slot is
its position in that order, from 0. A slot whose only detection has no gap noise has the key
{1, 0}, so it ranks below every slot with a measured SNR and above every slot without a detection.

At the end of the sweep the first min(8, slot count) slots of the order go out on the beam-select
port as {sector ID, SNR} pairs, best first.

6 Radio Control and Beam-Select Timing
======================================

The radio's control lines are asynchronous to every clock of the image. The figures below marked
assumed are the radio's side and are to be confirmed against its datasheet.

==================================================== ============ =========
Figure                                               Value        Source
==================================================== ============ =========
sweep start and frame start high time                30 ns min    assumed
frame start, rising edge to rising edge              1 us min     assumed
sweep start to first frame start                     100 ns min   assumed
sector ID stable before frame start rises            10 ns min    assumed
sector ID stable after frame start rises             80 ns min    assumed
first chip of a frame at the pins after frame start  0 ns nominal assumed
==================================================== ============ =========

The beam-select port is driven from clk_sys by registers in the I/O cells. Each entry takes two
clk_sys cycles. In the first, bs_sector and bs_snr change to the entry and bs_strobe is low, and in
the second bs_strobe is high. The radio takes the entry on the rising edge of bs_strobe, which
gives one clk_sys period (11.1 ns) of setup and of hold less the output skew. After the last entry
bs_strobe stays low and the data lines hold their values.
