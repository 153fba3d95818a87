Retune residue
==============

A ramp step swaps the derived set in the middle of the two-block update
that spans it, so the update leaves a residue in one state chain (the
specification, section Retune and ramp). This run compares the bit-exact
model with the per-sample floating-point loop block by block across a
retune, derives a bound for the residue and asserts it.

What was run
------------

You repeat the run from the repository root with:

.. code-block:: text

   python3 model/study_retune.py --rate a
   python3 model/study_retune.py --rate b
   python3 model/study_retune.py --rate a --ramp-step 64

Four bands run at positions 50, 133, 208 and 250 (900, 1,398, 1,848 and
2,100 MHz) with a tone of amplitude 0.15 at each carrier plus 1.1 MHz,
dither on and the reset values of GAIN, R2 and YLIMIT. After 64 ramp
periods of settling, band 1 is retuned at block 65,636 to position 137,
24 MHz higher (the nearest step of the 6 MHz grid above 20 MHz). The ramp
moves the base coefficients by at most 4 LSB (2^-12) a step, swaps first
at block 67,584 (the first block of period 66) and ends when the live
coefficients equal the target. The run goes on for 8,192 blocks after the
end of the ramp.

The floating-point loop runs the recursion of the specification, section
Per-sample loop, on the same ``u`` and with the bit-exact decisions, using
the integer taps of each live set. For a swap at block ``s`` it takes the
new coefficients from sample ``4s - 4``, the middle of the update that
spans the swap. The study then forms, for every band and block:

* the chain difference ``D(k)``, which compares ``x_b(k)`` with the
  per-sample advance of ``x_b(k-1)`` over block ``k - 1``,
* the state difference, ``x_b(k)`` against the floating-point state at
  sample ``4k`` without the decisions of blocks ``k-3`` to ``k-1``,
* the difference of ``Y`` at every sample.

Bound
-----

Let ``n(k)`` be the error of the two-block update of ``x_b(k)`` against
the per-sample recursion. Then ``D(k) = n(k) - P4(k) D(k-1)`` and the
state difference is ``e(k) = n(k) + P8(k) e(k-2)``, where ``P4`` and
``P8`` propagate the state over four and eight samples. ``n`` is the sum
of the rounding and of the swap part. The swap part is nonzero only in
blocks ``s`` to ``s+3`` and equals
``(A_new^8 - A_new^4 A_old^4) x_b(s-2)`` plus the same kind of difference
for the input and decision vectors. Its magnitude, taken term by term with
the measured ``x_b(s-2)`` and ``u`` and with ``abs(v) = 1``, for the worst
of the 16 sign patterns of a 4 LSB step in each base coefficient, bounds
the injection of one swap. The injection then decays with the infinity
norm of ``A^(4j)``, the envelope, so

``abs(D(k)) <= 2 D0 + sum over swaps of envelope(k - s) times injection(s)``

and the same with the even terms of the envelope for ``e``. ``D0`` and
``e0`` are the largest differences in the 63 ramp periods before the
first swap. The factor two covers the rounding level, because the pole
radius study finds later windows within 1.4 times earlier ones. The bound
of ``Y`` adds the largest row sum of ``C A^(8+j)`` times the state bound to
twice the difference before the ramp.

The study also computes the swap part of ``D`` exactly, by running the
recursion on the exact injections, and asserts that ``D`` less this part
stays within the rounding level ``2 D0``. This confirms that the residue is
what the derivation says.

Results
-------

Both rates pass. Figures are in LSB of ``x`` (2^-14), and ``Y`` is in
full-scale units.

=========================================  ===========  ===========
figure                                     rate A       rate B
=========================================  ===========  ===========
swaps                                      209          245
block at which the ramp ends               280,576      317,440
largest injection of one swap              159          160
injection bound for a 4 LSB step           420          416
envelope peak                              13.8         21.5
envelope sum over blocks                   19,740       27,893
largest D before the ramp (band 1)         234          267
largest D during the ramp (band 1)         694          667
exact swap part of D during the ramp       628          595
largest D after the ramp (band 1)          178          281
largest D during the ramp, other bands     670          1,232
largest bound of D during the ramp         19,915       29,907
largest ratio of D to its bound            0.57         0.59
D less its swap part, over 2 D0            0.66         0.87
state difference before, during the ramp   329, 1,035   241, 763
largest ratio of the state to its bound    0.60         0.65
Y difference before, during the ramp       0.0024,      0.0028,
                                           0.0043       0.0041
largest ratio of Y to its bound            0.34         0.29
decisions unlike the sign of floating Y    907 of       1,046 of
                                           1,155,072    1,302,528
=========================================  ===========  ===========

A swap of 4 LSB leaves at most about 160 LSB (0.01) in one chain. The
residues of successive swaps overlap, because the envelope still stands at
8.6 (rate A) and 5.8 (rate B) one ramp period after a swap, so ``D`` of the
retuned band rises to between 2.5 and 3 times its level before the ramp and
returns to it after the end. The bound is loose by a factor of about 30,
since it adds the worst case of every swap in phase. The state difference
of the retuned band less its exact swap part reaches 1.5 times the level
before the ramp (not asserted), because the rounding of each intermediate
``M`` gives its own slow drift against the floating-point loop. The
decisions that differ from the sign of the floating-point ``Y`` are those
where ``abs(Y)`` is below the difference, as expected of a one-bit loop
whose two models differ by about 0.004.

Failing input
-------------

With a ramp step of 64 LSB the study fails, as it must. It reports the
step itself (64 LSB, above 4), an injection of 2,019 LSB against the bound
of 376 (11.6 times), ``D`` at 2.2 times its bound, the state at 1.8 times
and ``Y`` at 2.3 times. ``D`` less its exact swap part still stays within
0.61 of the rounding level, which shows that the residue model holds for
large steps too.

What was not run
----------------

Only one band retunes, at one carrier, upwards. A new request during a
ramp, a retune of two bands at once and a saturation event on a swap block
were not run here. The test vectors cover a two-step ramp.
