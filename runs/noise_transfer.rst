Noise transfer and in-band noise
================================

This run shows where the noise-transfer zeros of the reference tables lie,
how deep the notches are, and what in-band noise the loop gives with the
widths of the specification. It compares the bit-exact model with the
per-sample floating-point loop on the same input.

What was run
------------

You repeat the run from the repository root with:

.. code-block:: text

   python3 model/study_noise_transfer.py --gain-scan
   python3 model/study_noise_transfer.py --rates a --blocks 32768 --drop-bits 6 \
       --build build/model/noise_transfer_drop_6
   python3 model/study_noise_transfer.py --rates a --blocks 32768 --r2 0x3F00 \
       --build build/model/noise_transfer_r2_3f00

The plan has four bands at positions 50, 133, 208 and 250 (900, 1,398,
1,848 and 2,100 MHz) at both rates, with R2 = 0x3FFC. The noise-transfer
function of a plan is ``NTF = 1 / (1 + sum of L_b)`` with the loop filters
of the stored words. Near its own carrier each band gives the factor
``D1 D2 / (P1 P2)`` of the specification, section Per-sample loop. The
study writes the magnitude from 0.5 MHz to half the sample rate, with a
fine grid of 50 kHz within 15 MHz of each carrier, to
``build/model/noise_transfer/ntf_rate_a.txt`` and ``ntf_rate_b.txt``.

For the noise the bit-exact model runs 131,072 blocks with a tone of
amplitude 0.15 at each carrier plus 1.1 MHz, dither on and GAIN = 0x8000.
Two floating-point loops then run on the same ``u`` with their own
decisions: one with the stored words and one with unquantized
coefficients. The spectrum of ``v - u`` is a Welch estimate with a Hann
window of 65,536 samples and half overlap, written to
``spectrum_rate_a.txt`` and ``spectrum_rate_b.txt``. In-band noise is the
power of ``v - u`` within 10 MHz of the carrier, in dB relative to the
power of the decision sequence (one). The linear prediction integrates
``abs(NTF)^2`` over the same band, scaled by the quantizer error power of
the floating-point loop.

The study passes when every zero lies within the shift that half an LSB
of ``c`` can cause, every notch minimum lies within 5 kHz of its zero and
is deeper than -50 dB, the largest ``abs(NTF)`` is at most 1.5, no
saturation event occurs, and the in-band noise of the bit-exact model is
at most 1 dB above that of the floating-point loop with the same words.

Results
-------

Both rates pass. The zeros and notches are:

=========  ===============  ===============  ===============  ===============
resonator  zero shift kHz,  zero shift kHz,  depth dB,        depth dB,
MHz        rate A (limit)   rate B (limit)   rate A           rate B
=========  ===============  ===============  ===============  ===============
896        -8.4 (17.6)      -1.8 (13.1)      -55.9            -54.5
904        8.0 (17.5)       0.9 (13.0)       -55.9            -54.5
1,394      8.1 (14.4)       6.7 (12.2)       -55.9            -54.5
1,402      -0.2 (14.4)      0.5 (12.2)       -55.9            -54.5
1,844      -1.0 (15.5)      -11.0 (16.9)     -55.9            -54.5
1,852      -13.9 (15.6)     7.1 (17.1)       -55.9            -54.5
2,096      6.1 (18.2)       20.6 (26.8)      -55.9            -54.5
2,104      -12.3 (18.3)     27.3 (27.3)      -55.9            -54.5
=========  ===============  ===============  ===============  ===============

The notch minima lie 0.9 to 1.5 kHz from the zeros. The largest
``abs(NTF)`` is 1.378 at 2,003.5 MHz (rate A) and 1.331 at 1,986.5 MHz
(rate B). Across the band of the carrier at 1,398 MHz the magnitude is:

=============  ========  ========
offset, MHz    rate A    rate B
=============  ========  ========
-10            -17.9     -15.4
-6             -29.4     -26.6
-4             -55.9     -54.5
-2             -33.4     -30.3
0              -30.8     -27.8
+2             -33.4     -30.3
+4             -55.9     -54.5
+6             -29.4     -26.6
+10            -17.8     -15.2
=============  ========  ========

The in-band noise of ``v - u`` in dB is:

=======  ==========  ==========  ==========  ==========  ==========  ==========
carrier  bit-exact   float       float       linear      bit-exact   SNR to a
MHz                  words       ideal       prediction  over words  tone, dB
=======  ==========  ==========  ==========  ==========  ==========  ==========
rate A
900      -53.72      -53.82      -53.72      -48.80      +0.10       34.2
1,398    -53.69      -53.67      -53.56      -48.89      -0.02       34.2
1,848    -53.87      -53.78      -53.81      -48.89      -0.09       34.4
2,100    -53.80      -53.85      -53.73      -48.89      +0.05       34.3
rate B
900      -50.51      -50.51      -50.48      -45.35      0.00        31.0
1,398    -50.52      -50.54      -50.51      -45.34      +0.02       31.0
1,848    -50.58      -50.48      -50.51      -45.36      -0.10       31.1
2,100    -50.42      -50.39      -50.42      -45.35      -0.03       30.9
=======  ==========  ==========  ==========  ==========  ==========  ==========

The widths of the specification add no in-band noise that this run can
resolve. The bit-exact model and the floating-point loops agree within
0.15 dB, which is the spread of the estimate. The linear prediction is
about 5 dB pessimistic because the error of a one-bit quantizer is not
white. The tone of amplitude 0.15 lies at -19.5 dB.

Note that the notches are about 56 dB (rate A) and 55 dB (rate B) deep.
The depth is set by the pole radius, since ``abs(D1)`` at its own
resonator is about ``(1 - r) 2 sin(theta)``. The zeros sit 4 MHz from the
carrier, so the in-band noise is governed by the band edges, where
``abs(NTF)`` rises to about -18 dB (rate A) and -15 dB (rate B).

Loop gain
---------

The specification places ``g1`` and ``g2`` between 0 and 0.1 in normal
use. The scan of ``--gain-scan`` shows that this range is not safe for four
bands, because the loop filters of the bands add:

======  ====  ===============  ================  ==========================
g       rate  abs(NTF), one    abs(NTF), four    saturation events in
              band             bands             20,000 blocks
======  ====  ===============  ================  ==========================
0.025   A     1.051            1.378             0
0.025   B     1.051            1.331             0
0.05    A     1.105            3.117             0
0.05    B     1.106            2.420             0
0.1     A     1.222            11.281            1,429
0.1     B     1.223            94.747            606
======  ====  ===============  ================  ==========================

With four bands, ``g = 0.05`` already exceeds the usual limit of 1.5 for a
one-bit loop, and ``g = 0.1`` saturates in most blocks. The reference
value of 0.025 is safe.

Failing inputs
--------------

With every stored derived set rounded to 6 fewer fraction bits
(``--drop-bits 6``), the study fails, as it must. The loop saturates 11
times in 32,768 blocks, and the in-band noise of the bit-exact model rises
by 1.6 to 10.1 dB above the floating-point loop. With R2 = 0x3F00 (a pole
radius of about 0.996), the notches are only -22 dB deep and the two
minima of each band merge into one, about 2 MHz from each zero.

What was not run
----------------

Only the plan above, one tone per band and the reset GAIN were run. Other
plans, input levels near overload and the effect of the dither on the
in-band noise were not measured.
