Pole radius and chain difference
================================

This run checks that the two interleaved state updates of the block form
stay together at every carrier position of both rates. The two chains
share no feedback, so a difference between them must decay through the
rounded ``M`` of the band (the specification, section Per-sample loop). If
any rounded ``M`` had a spectral radius at or above one, the difference
would grow until the states saturate.

What was run
------------

You repeat the run from the repository root with:

.. code-block:: text

   python3 model/study_pole_radius.py
   python3 model/study_pole_radius.py --r2 0x4000 --build build/model/pole_radius_r2_one

Each of the 512 configurations (256 positions at rate A and at rate B) is
one band with the reference table word of its position, R2 = 0x3FFC,
GAIN = 0x8000, YLIMIT = 0x80000 and dither on. The input is one tone at the
carrier plus 1.5 MHz with an amplitude of 0.5, and each configuration runs
10^6 blocks of the bit-exact loop with its own decisions. The long runs are
a C program (``model/long_run.c``, built with ``-O2``) on eight worker
processes, and the whole run takes about 3 minutes. Before the long runs
the study compares the C program with the Python model on four
configurations of 3,000 blocks, in which every ``u``, decision, ``x``,
``z`` and ``Y`` agrees, and the chain difference agrees within 7e-10 LSB.

The chain difference of block ``k`` is

``D(k) = x_b(k) - (A^4 x_b(k-1) + sum_t A^t B u[4k-1-t] - sum_t A^(12+t) B v[4k-13-t])``

with ``t = 0..3``, evaluated in double precision with the ``A`` of the
band's integer taps. It is zero in exact arithmetic and obeys
``D(k+2) = A^8 D(k) + e(k)``, where ``e`` is the new rounding of the two
updates. Figures are in LSB of ``x`` (2^-14), taken after a settling time
of 4,096 blocks.

A configuration passes when all of these hold:

* the rounded ``M`` has a spectral radius below one (both diagonal blocks,
  also checked with integer determinants below 2^28),
* no saturation event occurs in 10^6 blocks,
* the largest ``D`` in the second half of the run is at most twice that of
  the first half, plus 1 LSB (``D`` does not grow),
* the largest ``D`` falls at least four times when every stored format
  and the state get four more fraction bits (``D`` is set by the rounding,
  and the exact scaling is 16).

Results
-------

All 512 configurations pass. The table gives the worst figure of each rate
over all 256 positions, with the position in parentheses.

====================================================  ================  ================
figure                                                rate A            rate B
====================================================  ================  ================
largest spectral radius of the rounded M              0.999074 (0)      0.999090 (232)
smallest spectral radius                              0.998997          0.998998
largest D, LSB                                        1,457 (12)        1,733 (255)
median over positions of the largest D, LSB           601               539
largest ratio of the second half to the first half    1.40              1.35
least fall of D with four more fraction bits          5.1 (136)         6.5 (36)
saturation events                                     0                 0
largest abs(x)                                        13.35             19.72
largest abs(z)                                        0.615             0.600
====================================================  ================  ================

The unrounded radius is ``r2^4 = 0.999024``. Rounding ``M`` to 14
fraction bits moves it by at most 6.6e-5 either way, so the margin to one
is at least 9.1e-4. The largest ``Y`` is 0.511, and no stored entry of any
derived set clamps.

``D`` reaches about 1,700 LSB (0.106) although each update rounds by half
an LSB. The rounding error is injected near the resonator poles, where the
chain difference has a gain of about ``1/(1 - 0.999)``, and the coupled
resonator pair adds a transient gain (the infinity norm of ``A^(4j)``
peaks at 14 at rate A and 21 at rate B for the positions of the retune
study) before the pole radius takes over. The four-bit scaling between 5.1
and 44 shows that this level is the rounding and not an instability. It is
about 0.6% of the largest state and stays far inside the 20-bit range of
``x``.

Failing input
-------------

With R2 = 0x4000 (a pole radius of exactly one) the same study fails, as
it must. At rate A 199 of 256 rounded ``M`` have a radius at or above one
(largest 1.000069), 144 configurations saturate, and ``D`` reaches
658,162 LSB with a second-to-first half ratio of 30. Rate B gives 196
radii at or above one, 141 saturating configurations and ``D`` up to
721,977 LSB.

What was not run
----------------

The long runs use one band and one tone per configuration. Four-band
plans, other inputs and loop gains other than 0.025 were not run for
10^6 blocks. The retune study runs four bands for about 290,000 blocks at
each rate.
