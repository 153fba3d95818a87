Canastero-DSM specification
===========================

Canastero-DSM is a concurrent bandpass delta-sigma modulator for one
transmit chain. It takes four 16-bit composite samples per core clock and
gives four one-bit decisions per core clock to the switching power
amplifier's serializer: 5.90 GS/s at rate A (clk_a, 1,474.56 MHz) and
4.92 GS/s at rate B (clk_b, 1,228.80 MHz). The block is built on ASAP7
and timed for sign-off at SS, 0.63 V and 100 C. It is implemented flat, as
one level named ``canastero_dsm``, because the decision loop joins every
band in every clock. Its layout is run N20 (``make final`` at commit
44e2099), which is not signed off. The flow's final timing of run N20
misses setup at SS in rate_a by 29.2 ps.

The number of bands is the parameter ``NUM_BANDS``. The band count is
accepted from 2 to 5, and no value below that range is allowed, because a
one-band block drives one carrier where the radio needs several. The
block was planned at 4 bands in about 80,000 cells. Within the range it
is built with NUM_BANDS 2, the count that comes nearest 80,000, and the
measured count of the synthesized block corrects the plan's estimate. The
plan's figures are those of four bands, and the built ones are those of
run N20:

=============================  ============================  ============================
quantity                       plan (NUM_BANDS 4, estimate)  built (NUM_BANDS 2, run N20)
=============================  ============================  ============================
cells at synthesis             about 80,000                  193,770, 10 of them SRAMs
logic cells, final layout      not planned                   256,513
SLVT share of the logic cells  at most 32%                   26.3%
utilization, final layout      62% at the floorplan          75.7%
SRAMs                          14                            10
``sram_256x64``                8 (coefficient tables)        4 (coefficient tables)
``sram_64x256``                2 (snapshot memories)         2 (snapshot memories)
``sram_256x128``               4 (capture memories)          4 (capture memories)
=============================  ============================  ============================

The logic cells leave out the fill, decap and tap cells, and the
utilization counts the standard cells with their taps and the SRAMs over
the core (``check-cell-mix`` on the final DEF of run N20, ``make checks`` at
commit a0d8f3e).

The sign-off size check passes up to 1.5 times the 160,000 planned cells
of the specification's limits, so up to 240,000 synthesized cells. The
whole sign-off run on run N20 passed it. One sign-off level was estimated
to fit this machine up to about 110,000 cells, which was not a measured
bound. The whole sign-off run on run N20 took 3 h 56 min on 4 cores, and
its largest process held 17.2 GB of the machine's 47 GB (run record "Run
N20, the AXI reset at power-up and the capture arm").

Runs N1 to N5 were built with NUM_BANDS 1, below the accepted range, and
a figure of this document that names one of them is of that one-band
build. The run record "First synthesis" gives the cell counts per unit
and the correction of the band count.

This document is the plan of the block. You find the ports, the registers
and the address map in the interface specification, and the use of the
block in a chip in the integration notes.

Sample and loop notation
------------------------

A block is four consecutive samples. Block ``k`` holds samples ``4k`` to
``4k+3``, and sample 0 of a block sits in ``smp_data[15:0]``. Blocks are
counted from the start of the loop. The loop processes exactly one block in
every core clock while it runs.

``u[n]`` is the loop input of sample ``n``, a 10-bit signed integer with a
weight of 2^-9 (so the input range is -1 to 1 - 2^-9). ``v[n]`` is the
decision of sample ``n``, +1 or -1. In ``ser_data`` bit ``j`` is the
decision of sample ``j`` of the block, 1 for +1 and 0 for -1.

Per-sample loop
---------------

Each band ``b`` has two second-order resonators, A and B. The loop error
is ``w[n] = u[n] - v[n]``.

.. code-block:: text

   a[n+1] = c1 a[n] - r2 a[n-1] + w[n]
   ya[n]  = alpha1 a[n] + beta1 a[n-1]
   b[n+1] = c2 b[n] - r2 b[n-1] + w[n] + ya[n]
   yb[n]  = alpha2 b[n] + beta2 b[n-1]
   y_b[n] = ya[n] + yb[n]

   Y[n] = u[n] + sum over enabled bands of y_b[n]
   v[n] = +1 if Y[n] >= 0, else -1

   alpha1 = g1 c1     beta1 = -r2 g1 (2 - g1)
   alpha2 = g2 c2     beta2 = -r2 g2 (2 - g2)

With ``D_i(z) = z^2 - c_i z + r2`` and ``P_i(z) = z^2 - rho_i c_i z +
rho_i^2 r2``, where ``rho_i = 1 - g_i``, the loop filter of one band is
``L_b = P1 P2 / (D1 D2) - 1``. The signal transfer is one, and each band
contributes the noise-transfer factor ``D1 D2 / (P1 P2)``: a pair of zeros
on the resonator poles and a pair of poles at the radius ``rho`` times
that of the zeros. ``c = 2 r cos(2 pi f / fs)`` with ``r2 = r^2``. The two
resonators of a band sit 4 MHz below and 4 MHz above the band's carrier.

The pole radius is just below one: ``r2 = 1 - 2^-12`` (the R2 register).
The two interleaved state updates of the block form share no feedback, so
any difference between them must decay on its own. It decays by the
spectral radius of ``M_b``, which is ``r2^4`` (0.99902) before rounding.

The base coefficients of a band are ``c1``, ``c2``, ``g1`` and ``g2``, each
a 16-bit signed number with 14 fraction bits (Q2.14). They are one 64-bit
word of a coefficient table: ``c1`` in bits 15:0, ``c2`` in 31:16, ``g1``
in 47:32 and ``g2`` in 63:48. ``g1`` and ``g2`` lie between 0 and 0.03 in
normal use (0.025 in the reference tables). With four bands the
noise-transfer gains add up, and above about 0.03 the largest gain of the
noise transfer passes 1.5, so the one-bit loop can saturate.

State-space form
~~~~~~~~~~~~~~~~

The state of a band is ``x = (a[n], a[n-1], b[n], b[n-1])``. One sample
step is ``x' = A x + B w`` and ``y_b = C x`` with

.. code-block:: text

   A = | c1      -r2    0    0   |     B = (1, 0, 1, 0)
       | 1        0     0    0   |     C = (alpha1, beta1, alpha2, beta2)
       | alpha1  beta1  c2  -r2  |
       | 0        0     1    0   |

``A`` is block lower-triangular, so the eigenvalues of every power of
``A`` are those of its two resonator blocks, whatever the rounding of the
coupling block.

Derived set
~~~~~~~~~~~

The coefficient unit of each band computes its derived set from the base
coefficients and R2:

===========  =======================  ==========  ===================================
name         value                    count       format
===========  =======================  ==========  ===================================
M            A^8                      12 nonzero  18-bit signed, 14 fraction bits
EU[t]        A^t B, t = 0..7          32          18-bit signed, 14 fraction bits
EV[t]        A^(12+t) B, t = 0..7     32          18-bit signed, 14 fraction bits
PM[j]        C A^(8+j), j = 0..3      16          18-bit signed, 17 fraction bits
HB[l]        C A^(l-1) B, l = 1..23   23          18-bit signed, 17 fraction bits
===========  =======================  ==========  ===================================

The zero entries of ``M`` are rows 0 and 1, columns 2 and 3. ``HB`` is the
impulse response of ``L_b``. The summed response used by the decision
unit is ``HS[l] = sum over enabled bands of HB_b[l]`` for ``l = 1..15``,
kept exactly (21-bit signed, 17 fraction bits).

The formats hold only for resonators away from DC and Nyquist. Near
either end a resonator's impulse response grows by about one a sample, so
``EV``, which reaches 19 samples, and then ``M`` pass the range of their
format (-8 to 8) first. The model's expander (``dsm_model.expand``),
with the reset R2 and both resonators at one frequency, clamps no value
from 0.0247 to 0.4753 of the sample rate with gains of 0.025, and from
0.0254 to 0.4746 with gains of 0.03. Both resonators of a word must lie
between 0.026 and 0.474 of the sample rate (``c`` between -1.973 and
1.973, 32,328 in Q2.14). Outside
that range ``EV`` or ``M`` clip, the loop can saturate, and the derived
set is not specified. The reference tables, carriers 600 to 2,130 MHz,
place their resonators between 0.10 and 0.44 of the sample rate.

The expander computes the set with integer arithmetic that the reference
model repeats exactly:

* Taps. ``alpha_i = rnd(g_i c_i, 14)`` and ``beta_i = -rnd(r2 (g_i (2^15 -
  g_i)), 28)``, where the operands are the Q2.14 integers, ``rnd(p, s) =
  (p + 2^(s-1)) >> s`` with an arithmetic shift, and the taps are Q2.14.
* Recursion. The expander runs the sample step ``x' = A x`` (no input) in
  integers with 24 fraction bits, each product rounded to 24 fraction bits
  with ``rnd(p, 14)``: ``a' = rnd(c1 a, 14) - rnd(r2 a1, 14)``, ``b' =
  rnd(c2 b, 14) - rnd(r2 b1, 14) + rnd(alpha1 a, 14) + rnd(beta1 a1,
  14)``, and ``y = rnd(alpha1 a, 14) + rnd(beta1 a1, 14) + rnd(alpha2 b,
  14) + rnd(beta2 b1, 14)``.
* Columns of M and rows of PM. From each unit state (value 2^24 in one
  word) it runs 11 steps. The state after step 8 gives a column of ``M``,
  and the outputs ``y`` of the states after steps 8 to 11 give the column
  of ``PM``.
* Input and decision vectors. From the state ``B`` (2^24 in words 0 and 2)
  it runs 22 steps: the state after step ``t`` is ``A^t B``. The
  output ``y`` of the state after step ``l - 1`` is ``HB[l]``, for ``l = 1
  .. 23``.
* Rounding to the stored formats. A value with 24 fraction bits is stored
  as ``sat18(rnd(v, 10))`` for 14 fraction bits and ``sat18(rnd(v, 7))``
  for 17, where ``sat18`` clamps to the 18-bit signed range.

Block form
----------

The band state advances eight samples per update, and two updates are
interleaved: ``x_b(k)`` is computed from ``x_b(k-2)``. ``x_b(k)`` holds the
response to every input up to block ``k-1`` and to every decision up to
block ``k-4``. ``z_b(k)`` holds the band's output over block ``k`` (four
words, ``z_b(k)[j]`` for sample ``4k+j``) from every input up to block
``k-3`` and every decision up to block ``k-4``. In integers:

.. code-block:: text

   x_b(k)[i] = sat20( rnd( sum_m M[i][m] x_b(k-2)[m]
                         + sum_t EU[t][i] (32 u[4k-1-t])
                         - sum_t EV[t][i] (2^14 v[4k-13-t]), 14 ) )

   z_b(k)[j] = sat20( rnd( sum_m PM[j][m] x_b(k-2)[m]
                         - sum_t HB[j+13+t] (2^14 v[4k-13-t]), 14 ) )

with ``t = 0..7`` and ``m, i, j = 0..3``. ``x`` is 20-bit signed with 14
fraction bits (range -32 to 32), ``z`` is 20-bit signed with 17 fraction
bits (range -4 to 4), and ``sat20`` clamps to the 20-bit signed range.

The decision unit forms the quantizer input with 17 fraction bits, exactly:

.. code-block:: text

   Y[4k+j] = 256 u[4k+j]
           + sum over enabled bands of z_b(k)[j]
           + rnd( sum_{l=1}^{8+j} HS[l] u[4k+j-l], 9 )
           - sum_{l=1}^{12+j} HS[l] v[4k+j-l]

   v[4k+j] = +1 if Y[4k+j] >= 0, else -1

Only the input terms are rounded, once per sample. All other sums are
exact.

Restart
~~~~~~~

The loop restarts at a block ``k_r`` when it starts to run, after a
saturation event and when a rate switch restores an invalid snapshot slot.
From block ``k_r`` on, every input, decision and state of a block before
``k_r`` counts as zero in the equations above. This is the cold start,
and the reference model repeats it.

A rate switch that restores a valid slot resumes instead: the loop goes on
at the block after the one at which the target rate last stopped, with the
history that the slot holds.

Saturation monitor
~~~~~~~~~~~~~~~~~~

An event occurs in block ``k`` when any ``sat20`` of ``x_b(k)`` or
``z_b(k)`` clamps, or when ``|Y[4k+j]| > YLIMIT`` for any ``j``. The loop
then restarts at block ``k + 8``. Blocks ``k+1`` to ``k+7`` are computed
normally, and events in them start no further restart. An event in block
``k + 8`` itself starts a new restart. Every block with an event counts one
in SAT_COUNT, whether or not it starts a restart, so blocks ``k+1`` to
``k+7`` count too. The count stops at 65,535 and is cleared by core reset
and at each start of the loop. Each event that starts a restart sets the
saturation flag of IRQ_STATUS, also when a stop or a switch drops the
restart. A disabled band is not computed, holds the zero state and
raises no event.

At a stop, the last block that gives its decisions counts its event like
any other, and the blocks that the stop drops count no event. At a rate
switch, a restart that falls due at the last block ``K`` or before it is
applied, and one that falls due after ``K`` is dropped. Events in the
blocks ``k+1`` to ``k+7``, counted across the switch, still start no
restart.

The monitor compares with its own copies of YLIMIT and of its negative,
which it registers in every core clock, because the setting is
quasi-static and its route from the AXI slave would otherwise lie in the
clock of the compare. A compare therefore uses the YLIMIT that the slave
held one core clock earlier.

Input stage
-----------

Each of the four lanes scales, saturates, dithers and requantizes its
16-bit sample ``s`` (signed, Q1.15):

.. code-block:: text

   p = s * GAIN                       (GAIN unsigned, Q1.15; p is 32-bit signed)
   d = lfsr[20:0] if dither is on, else 2^20
   u = sat10( (p + d) >> 21 )         (33-bit sum, arithmetic shift; u in -512..511)

Lane ``i`` has its own 23-bit Fibonacci LFSR with the feedback polynomial
``x^23 + x^18 + 1``: each step shifts left by one and sets bit 0 to
``lfsr[22] ^ lfsr[17]``. The LFSR of lane ``i`` starts at ``0x5A5A5A + i``
after reset and at each start of the loop (CTRL.RUN from 0 to 1). A
saturation restart or a rate switch does not reseed it. It takes eight steps for every
accepted block, after it has given ``d`` for that block.

A clock in which the loop runs and no block is accepted at the sample port
(``smp_valid`` low) gives a zero block: ``u = 0`` in all four lanes, no
LFSR step, and an increment of UNDERRUN_COUNT. The loop never stalls on
an empty port, because the power amplifier needs a decision in every
sample.

Coefficient unit, ramp and swap
-------------------------------

Each band has two coefficient tables (banks) of 256 words, one for each
rate: bank 0 serves rate A and bank 1 rate B. The bank of the running rate
is the active table and the other one is the shadow table. Software writes
either bank at any time. A carrier position is a table address.

The live derived set of each band serves the loop, and a standby set
takes the next one. A swap replaces the live set of every band and the
decision unit's ``HS`` on the same block.

Retune and ramp
~~~~~~~~~~~~~~~

A write to the running rate's position field of CARRIER[b] reads the
table word at the new position (the target). The ramp then moves the live
base coefficients to the target in steps, each of the four base
coefficients by at most 4 (2^-12) per step, with ``next = live +
clamp(target - live, -4, 4)``. Each step is a swap.

Steps are timed by the block counter in periods of ``RAMP_PERIOD = 1024``
blocks, counted from the start of the loop. The counter counts every
block that the loop takes, zero blocks included, and stops while a rate
switch holds the loop. A request counts in the period
that holds the block at which the CARRIER write takes effect (the AXI
clk_ctl edge that ends the cycle after its address and data were
accepted). The coefficient unit reads the table word within a few core
clocks of that edge, so the target is the word that the table held at the
write, and a later AXI write to the same word does not change it. A ramp
that is requested in period ``n`` expands its first step during period
``n+1`` and swaps it in at the first block of period ``n+2``. Each further
step is expanded during one period and swapped in at the first block of
the next. A request written within 16 blocks of the end of a period may be
taken in that period or the next one. The ramp ends, and a switch that
waits for it starts its preparation, when the ramp flag of IRQ_STATUS is
set, within the first 16 blocks of the period of its last swap. A CARRIER
write before the ramp ends is a new request during the ramp. A request
whose target equals the live coefficients, with no ramp under way or in
the period in which the ramp under way was requested, swaps nothing, and
ends with the ramp flag within the first 16 blocks of period ``n+1``.

Any other new request during a ramp replaces the target from the step
expanded in the period after the one in which it counts, and the ramp goes
on from the live coefficients. The step being expanded keeps the old
target.

Requests are taken only while the loop runs. A CARRIER write while the
loop is stopped needs none, because the next start reads the positions.
A CARRIER write while the loop starts, from the core clock at which it
reads its settings until STATUS.RUNNING rises, is not taken as a request.
The loop then keeps the positions that it read at the start, while CARRIER
holds the new one, until the next CARRIER write, switch or start. A
request during a rate switch counts in the period in which the switch
ends, and reads the position of the new rate. For these rules a switch
begins when its preparation starts. Clearing CTRL.RUN drops a ramp in
progress.

A swap changes ``M`` in the middle of the two-block update that spans it.
The update leaves a residue of about ``(A_new^4 - A_old^4) x`` in one
chain, which decays with the pole radius. The model's retune study bounds
it.

Rate switch
-----------

Software writes the target rate to SWITCH. A request for the running rate
does nothing and sets SAME_RATE in STATUS. Otherwise the sequence is:

#. The coefficient units expand the target rate's sets, from the target
   bank at the target rate's CARRIER positions, into the standby buffers
   while the loop runs. The positions and their table words are read when
   this preparation starts, with GAIN, R2 and BAND_EN.
#. At a block boundary the input stage stops accepting samples
   (``smp_ready`` falls). The loop finishes the last accepted block ``K``
   and holds.
#. The snapshot unit writes the loop state to the running rate's snapshot
   memory at the slot of the running rate's plan (PLAN register). The
   first word clears the slot's valid bit and the last word sets it.
#. The clock mux changes source and the snapshot unit waits until the mux
   reports that it has settled.
#. The snapshot unit reads the target rate's slot from the other
   snapshot memory. A valid slot resumes the loop with that history, an
   invalid one restarts it cold.
#. The coefficient sets swap, and the loop starts again. The input stage
   accepts samples again.

A switch request during a ramp waits until the ramp ends, and a retune
request while it waits is a request of its own, whose ramp the switch also
waits for. A switch request during a switch is ignored. A switch waits
until the loop runs or stops as CTRL.RUN asks, so a start or a stop in
flight is finished first. CTRL reads back the RUN written at once, and
only the loop's use of RUN is held from the SWITCH write to the end of the
switch. When the loop is not running, a switch moves only the clock mux
and the rate, and saves and restores nothing.

The switch ends, and STATUS.SWITCH_BUSY falls, 12 core clocks after
``smp_ready`` rises again. Valid output returns within 64 core clocks,
counted from the last valid output word at the old rate. The rate switch runs measured
35 core clocks for a resumed slot and 30 for a cold start (``sim-switch`` at
commit 050bf56, run record "Checks at two bands").

Snapshot slot
~~~~~~~~~~~~~

A slot is four 256-bit words, one 1024-bit vector with word ``w`` in bits
``256w+255`` to ``256w``. It holds, after the last block ``K``:

=============  ===========================================================
bits           contents
=============  ===========================================================
160b+79:160b   ``x_b(K-1)[i]`` in bits ``160b+20i+19 : 160b+20i``
160b+159:+80   ``x_b(K)[i]`` in bits ``160b+80+20i+19 : 160b+80+20i``
879:800        ``u`` of blocks ``K-1`` and ``K``: sample ``t`` (0 to 7, 0 is
               sample 0 of ``K-1``) in bits ``800+10t+9 : 800+10t``
899:880        decisions of blocks ``K-4`` to ``K``: block ``K-4+i`` in bits
               ``880+4i+3 : 880+4i``, bit ``j`` for sample ``j``
1023:900       zero
=============  ===========================================================

Bands at or above NUM_BANDS and disabled bands hold zero. A decision
that counts as zero (one from before a restart less than five blocks
before the save) is saved as its bit and resumes as that decision. A state
that counts as zero, such as ``x_b(K-1)`` after a restart at ``K``, is
saved as zero. An input that counts as zero is saved as it was held, and
resumes as that input, like a decision. Slot ``p`` takes words ``4p`` to
``4p+3`` of its memory, so each memory holds 16 plans. Each slot has a
valid bit: core reset clears all 32, the first word of a save clears the
slot's bit and the last word sets it. A resumed loop recomputes
``x_b(K+1)`` and ``z_b(K+1)`` from this history with the target rate's
live set.

Output packer and capture
-------------------------

The output packer registers each block's four decisions into ``ser_data``
with ``ser_valid`` high. ``ser_valid`` is high in every clock in which the
loop gives a block, and low otherwise.

When capture is armed, the packer also collects the valid output words,
from the first one that the interface specification names for
CTRL.CAPTURE_ARM, 32 to a 128-bit entry (word ``i`` of the entry in bits
``4i+3 : 4i``), and writes the entries in order to the capture buffer. The
buffer is four 256x128 memories, 1,024 entries in all (entry ``e`` in
memory ``e >> 8`` at address ``e & 255``). Capture stops after the number
of entries that CAP_LENGTH gives and sets the capture flag.

Loop pipeline
-------------

The decision of block ``k`` is registered at core clock edge ``k`` (edges
counted in the loop's own time base while it runs). The stages are:

=================  ===========================================================
edge               result
=================  ===========================================================
k-8                sample block of block ``k`` accepted and registered at the
                   port
k-7                gain product with the dither, in carry-save form
k-6                ``u`` of block ``k``: requantized and saturated, and its
                   radix-4 digits
k-5                digits and ``u`` of block ``k`` copied beside the input
                   terms of every band and of the decision unit
k-4                input terms of block ``k`` in carry-save form, in the
                   decision unit and in every band (those of block ``k`` and
                   ``k-1`` for ``x_b(k+1)``)
k-3                ``x_b(k)`` and ``z_b(k)`` registered (band update stage 2),
                   and the input terms of block ``k`` added up
k-2                band sum: ``256 u + sum z + input terms`` and the terms of
                   the decisions of block ``k-3``
k-1                base: adds the terms of the decisions of block ``k-2``
k                  decisions of block ``k``, by speculation on the earlier
                   samples of the block, with the terms of block ``k-1``
k+1                ``ser_data`` and ``ser_valid`` registered
=================  ===========================================================

The input terms take two clocks after the input stage. The first carries
the digits from the input stage to a copy beside each band row and each
sample of the decision unit. The second forms the products of that copy
and reduces them to two to four carry-save words. The older place of a
band's block is kept as five words, which its tree reaches in four levels
of 3:2 adders. A band row reduces its four words with its correction word
by one level while its decision rows form, so the loop stages keep their
depth.

Band update stage 1 for ``x_b(k)`` runs from edge ``k-5`` to ``k-4``. It
starts from ``x_b(k-2)`` (registered at edge ``k-5``) and adds the input
terms of blocks ``k-2`` and ``k-1`` and the decision terms of block
``k-5``, in carry-save form. Stage 2 runs from edge ``k-4`` to ``k-3`` and
adds the decision terms of block ``k-4``, which is registered at edge
``k-4``, then rounds and saturates. A decision therefore reaches every
band state one clock after it is made, and the decision of block ``k`` at
edge ``k`` depends on the band state of edge ``k-3``, which depends on the
decision of edge ``k-4``: the loop is four core clocks.

The decision stage resolves the four samples of a block in one clock. For
sample ``j`` and each of the ``2^j`` patterns of the block's earlier
decisions, it evaluates the sign of ``base + (terms of block k-1) + (terms
of the pattern)``, then selects with the earlier decisions in three
levels. The terms of a pattern are constants of the live ``HS``, the
thresholds, which the coefficient sequencer computes with each swap.

Latency
~~~~~~~

=============================================  ============
stage                                          core clocks
=============================================  ============
sample port register                           1
gain multiply and dither                       1
requantize, saturate and recode                1
copy of the digits beside the input terms      1
input terms, then their sum                    2
band sum and base (waiting on the loop)        2
decision                                       1
output register (serializer port)              1
total, sample to output (limit 14)             10
decision loop (limit 4)                        4
=============================================  ============

A sample accepted at edge ``t`` is on ``ser_data`` after edge ``t + 9``,
so the latency is ten clocks counted with the accepting register.

Clocks
------

=============  ====================================  ===========  ===========  ==============
SDC clock      source                                rate_a       rate_b       shift
=============  ====================================  ===========  ===========  ==============
clk_a          port clk_a                            678.17 ps    678.17 ps    -
clk_b          port clk_b                            813.80 ps    813.80 ps    -
clk_core       clock mux output, divide by 1         from clk_a   from clk_b   -
clk_ctl        divider output gate, divide by 2      1,356.34 ps  1,627.60 ps  -
clk_ctl_out    port clk_ctl_out                      as clk_ctl   as clk_ctl   from scan_clk
clk_smp_out    port clk_smp_out                      clk_core     clk_core     from scan_clk
clk_ser_out    port clk_ser_out                      clk_core     clk_core     from scan_clk
clk_fab        port clk_fab                          1,017.25 ps  1,017.25 ps  -
scan_clk       port scan_clk                         -            -            10 ns
=============  ====================================  ===========  ===========  ==============

clk_a and clk_b are exclusive. clk_fab is asynchronous to all other clocks
and has no functional path to them. clk_ctl is clk_core divided by two and
is timed with clk_core in both directions without exceptions. In shift
mode scan_clk is the only source, and the three forwarded clocks are
generated from it.

The front end and the serializer take their clock from the block:
clk_smp_out (north edge) and clk_ser_out (south edge) forward clk_core,
balanced to the mean arrival of the port registers they serve. During a
rate switch they stop and restart with clk_core, so the neighbors follow
the switch without a mux of their own.

Clock mux
~~~~~~~~~

The clock mux gates clk_a and clk_b with integrated clock gates. The
enable of each gate comes from a two-flop synchronizer in that clock's own
domain, whose input is ``(select is this clock) and not (other enable)``.
The enable chains have no reset. The two enables are synchronized back
into the clk_core domain, and the mux is settled when the selected enable
is on and the other one off.

The select register is in the clk_core domain and changes only while the
mux is settled. Its next value is rate A while the synchronized core reset
is active, and otherwise the rate that the switch sequence asks for. A
reset that arrives during a switch therefore waits for the switch to
settle, then moves the select to rate A with a second complete handshake.
clk_core never has a pulse shorter than the high phase of its source.

Once the synchronized core reset has been active for eight core clocks,
the select also loads rate A in every clock, settled or not. A handshake
takes at most six core clocks, so by then the select already holds rate A
and this load changes nothing in the circuit. It exists for four-state
simulation, in which the select and the chains start unknown and the mux
would never report that it has settled.

At power-up the select and the enable chains hold any value. The chains
follow the select within two edges of each source clock, so clk_core
always starts. Both clk_a and clk_b must run during reset.

In shift mode (``test_mode`` high) scan_clk replaces clk_a, clk_b and
clk_fab ahead of every tree, including the mux's own synchronizers, the
output of the mux is scan_clk, and the clk_ctl divider is bypassed.

clk_ctl divider
~~~~~~~~~~~~~~~

The divider is one flop on clk_core that toggles. In the first core clock
in which the synchronized core reset is active it is cleared, and in the
second it rises. clk_ctl then gives the rising edge at which the AXI slave
sees the reset and lowers its ready outputs and ``irq``, and two core
clocks later the rising edge that clears the slave's registers. From then
on the divider is held low once the slave reports that clear and its
ready outputs and ``irq`` are low. Unless the slave's synchronizer has
passed on an AXI reset, clk_ctl stops low at the latest on the fifth
rising edge of clk_core after the core reset's synchronizer asserts, and
from a random power-up state it runs until the slave is clear. Such
an AXI reset keeps clk_ctl running past that edge until it has cleared
the AXI channels (the slave's state, ``axi_bvalid`` and ``axi_rvalid``).
clk_ctl and clk_ctl_out stay low during the core reset and start in a
known phase: the first rising edge of clk_ctl comes with the third rising
edge of clk_core after the synchronizer releases.

In four-state simulation with core_rst_n and axi_aresetn low from
power-up, the divider is known from the third core clock, the rising edge
of clk_ctl at the fourth core clock lowers the AXI ready outputs, the one
at the sixth clears the registers, and clk_ctl gives one more rising edge
at the eighth and stops low at the ninth, once the AXI reset has cleared
the channels.

Transfers between clk_core and clk_ctl
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In silicon the two clocks arrive together, so a register on clk_ctl sees
the value that a clk_core register held before a common edge. In RTL
simulation clk_ctl rises a delta after clk_core, because it comes from the
divider flop, and a register on clk_ctl would see the new value. The
design therefore follows one rule: a clk_core register that a clk_ctl
register reads changes only at core clocks at which clk_ctl does not rise,
or holds its value across every rising edge of clk_ctl at which it is
read. Simulation and silicon then agree. The transfers are these:

=================================  ==========================================
transfer                           how the rule holds
=================================  ==========================================
core reset into the AXI slave      core_rst changes at the core clock after
                                   the synchronizer asserts, at which the
                                   divider is cleared, and is released 15
                                   core clocks after clk_ctl restarts, at a
                                   falling edge of clk_ctl
status levels, counters,           copied on clk_core at the core clocks at
SLOT_VALID, events towards         which clk_ctl does not rise, and read by
``axi_csr``, memory acknowledges   the slave from the copies
memory read data                   loaded with its acknowledge and held until
                                   the request falls, so it is stable at
                                   every edge at which the slave takes it
settings, commands and requests    a clk_core register takes the value held
on clk_ctl, read on clk_core       before the edge in simulation as in
                                   silicon, so no rule is needed
=================================  ==========================================

A clk_ctl edge therefore sees the status as the core registered it two
core clocks earlier. In shift mode clk_ctl is clk_core and the rule does
not apply.

Floorplan and power grid
------------------------

The block is a rectangle 1.4 times as tall as it is wide, routed on M1 to
M7. Its core is sized once, at the floorplan, so that the standard cells
and the SRAMs of the synthesized netlist cover 62% of it. The scripts find
every SRAM, unit and port by its name in the netlist, so the same floorplan
follows any band count. The figures in this section are those of the
layout, run N20 (``make final`` at commit 44e2099), whose synthesis gave
193,770 cells, 10 of them SRAMs. They are read from its
logs and its final DEF, except where a figure names another run.

Outline
~~~~~~~

The core area is the cell and SRAM area over the utilization, and the
core width is the square root of that area over the aspect ratio. The
width is then rounded up to whole sites (0.054 um) and the height to whole
rows (0.27 um). A margin of 2.16 um (eight rows) around the core holds the
pins and the outer rails.

=================================  ==========================================
quantity                           run N20
=================================  ==========================================
standard cells                     193,760 cells, 28,266.6 um2
SRAMs                              10, 11,539.1 um2
core area at 62%                   (28,266.6 + 11,539.1) / 0.62 = 64,202.7 um2
core width, height                 sqrt(64,202.7 / 1.4) = 214.147 um, 299.806 um
core, in whole sites and rows      214.164 x 299.970 um (3,966 sites, 1,111 rows)
utilization of that core           61.96%
die                                218.484 x 304.290 um (66,482 um2)
=================================  ==========================================

The die's origin is its south-west corner, and every coordinate below is
in um from it.

SRAMs
~~~~~

The SRAMs stand in two columns along the west and east edges of the core
and in two pairs at the south. Their origins lie on the 0.048 um grid of
M4 and M5, and their pins, which are all on one edge (M4), face the core
or a pin channel.

=====================================  ================  ===========  =================  ===========
SRAM                                   macro             orientation  origin (x, y)      column
=====================================  ================  ===========  =================  ===========
``u_snapshot.u_ram_a``                 fakeram7_64x256   MY           2.160, 255.312     west
``u_core.g_band[0].u_band.u_table_a``  fakeram_256x64    MY           2.160, 212.208     west
``u_core.g_band[0].u_band.u_table_b``  fakeram_256x64    MY           2.160, 169.056     west
``u_snapshot.u_ram_b``                 fakeram7_64x256   R0           183.072, 255.312   east
``u_core.g_band[1].u_band.u_table_a``  fakeram_256x64    R0           199.584, 212.208   east
``u_core.g_band[1].u_band.u_table_b``  fakeram_256x64    R0           199.584, 169.056   east
``u_capture.u_ram_0``                  fakeram_256x128   MY           28.848, 2.160      south pair
``u_capture.u_ram_1``                  fakeram_256x128   R0           53.568, 2.160      south pair
``u_capture.u_ram_2``                  fakeram_256x128   MY           148.128, 2.160     south pair
``u_capture.u_ram_3``                  fakeram_256x128   R0           172.848, 2.160     south pair
=====================================  ================  ===========  =================  ===========

Each side column is stacked from the top of the core down: the snapshot
SRAM of its rate, then the coefficient tables of its bands, 1.104 um apart.
The west column is mirrored (MY), so that its pins face the core, as do
those of the unmirrored east column. Bands 0 and 2 take the west column
and bands 1 and 3 the east one, so at two bands band 0's tables stand
below the rate A snapshot SRAM and band 1's below the rate B one.

The four capture SRAMs (16.72 x 84.0 um each) stand on the south edge of
the core in two pairs. In each pair the left SRAM is mirrored, so that the
two face each other across a pin channel of 8 um, which a soft placement
blockage keeps free of logic but open to repair and hold buffers. The
pairs start 10 um inside the side columns, which leaves room for the
observation registers. Every SRAM has a halo of 2 um, and a soft blockage
of 3 um in front of its pins.

Regions of the units
~~~~~~~~~~~~~~~~~~~~

Each unit that has a place in the data flow is held in a placement region,
sized for its cells at 50% density, and the decision unit at 65%. The
placer keeps every other cell out of a region, so a region is sized to
its unit, because room that it leaves empty is lost to the rest. Each band
takes what is left of the room on its tables' side, and room for the cells
of no region (the sequencer, the snapshot unit, the monitor and the glue
logic) is kept free above the decision unit at 40%. The regions hold
during placement only. The clock tree step takes them away, because clock
buffers do not join a region, and a unit's buffers must stand among its
registers.

==================  ==============================  ===============================================
region              box (x1 y1 x2 y2), run N20      contents
==================  ==============================  ===============================================
obs_in              21.9 68.7 27.6 134.2            first observation stage, inside the west column
obs_out             190.9 68.7 196.6 134.2          second observation stage, inside the east column
clock_mux           105.2 2.2 113.2 6.2             clock mux, at the south edge's centre
packer              72.3 6.2 146.1 10.2             output packer and capture logic, between the pairs
input               38.4 275.2 109.2 302.1          input stage, along the north edge
axi                 109.2 275.2 180.1 302.1         AXI slave, along the north edge
decision            62.4 133.9 156.0 227.5          decision unit, centred in the room of the bands
(kept free)         62.4 227.5 156.0 259.9          cells of no region, above the decision unit
band_0              west half, 15,772 um2 in all    band 0, beside its tables and the obs_in column
band_1              east half, 15,769 um2 in all    band 1, the mirror of band_0
==================  ==============================  ===============================================

The decision unit is centred between the top of the capture SRAMs and the
bottom of the north regions, not at the die's centre, because the capture
SRAMs take the south of the core. With two bands each band takes the west
or east half below the north regions, and with four a quadrant, split at
the decision unit's height. A band's region is what is left of its room
once the SRAMs with a 3 um keep-out and the other regions are taken out,
in boxes no narrower than 3 um, so it reaches down beside and between the
capture SRAMs. In run N20 each band region holds its 10,825 um2 of cells
at 69%.

Pins
~~~~

The pins sit on the edge that faces the neighbour of their interface, in
rows centred on the unit that serves them, with the forwarded clock in
the middle of its row. Pins on M5 are 0.024 x 0.192 um at a pitch of
0.192 um (four M5 tracks), and pins on M6 are 0.192 x 0.032 um at a pitch
of 0.128 um (two M6 tracks).

===================================================  ======  =====  ============  ============
pins                                                 edge    layer  centre        pins
===================================================  ======  =====  ============  ============
samples and clk_smp_out                              north   M5     x = 78.65     67
AXI4-Lite, irq, axi_aresetn and clk_ctl_out          north   M5     x = 139.83    123
clocks, resets, test_mode, scan_en, serializer and   south   M5     x = 109.24    14
clk_ser_out
scan_in                                              south   M5     x = 65.55     32
scan_out                                             south   M5     x = 152.94    32
obs_in_valid, obs_in_data in bit order               west    M6     y = 101.43    513
obs_out_valid, obs_out_data in bit order             east    M6     y = 101.43    513
===================================================  ======  =====  ============  ============

The centres are those of run N20. The sample row is centred at 0.36 of the
die width and the AXI row at 0.64, above the input stage and the AXI
slave. The clock ports sit at the south edge's centre, beside the clock
mux. The scan rows are centred at 0.3 and 0.7 of the width. The
integration notes, section Pins, give the order and span of every row.

Observation bus band
~~~~~~~~~~~~~~~~~~~~

The observation bus enters and leaves at one third of the die height, at
the same height on both edges, so that it runs straight across the block
on M6. Its 513 pins span y = 68.688 to 134.224 um on each edge in run N20,
a band of 1,024 M6 tracks. Most of its length runs over the capture SRAMs,
whose obstructions end at M4, and over the packer.

Placement counts the bus's share of the band's M6 tracks as taken: the
global router's capacity on M6 is halved in the band (513 wires in 1,024
tracks) while the cells are placed, so that other nets plan their routes
elsewhere. The global router itself sees the whole capacity, because the
bus's own wires would count against a reservation as well.

Clock trees
~~~~~~~~~~~

clk_core is one tree from the clock mux at the south edge's centre, built
with a skew bound of 40 ps. Before it is built, the flow prepares it:

- The eight cells between the clock ports and the clk_core root (the two
  port buffers, the two test selects, the two source gates, the join and
  the output select) are gathered beside the clock ports and held there.
  The port buffers are made stronger and the other six SLVT, because their
  delay counts into every insertion.
- The SRAM clock pins are taken off the tree, so that the builder balances
  registers alone.
- Each clock gate is copied for every 24 neighbouring registers and placed
  at their centre, so that the gates stand at the leaf level and the gated
  registers arrive with the others. In run N20 23 gates became 929.
- The port registers of the sample and serializer interfaces get a branch
  of their own at each edge, in groups of at most 24 behind a buffer each,
  so that the tree balances them among themselves and against the rest.
  In run N20 the north branch took 127 registers in 6 groups and the south
  branch 6 registers.
- The clk_ctl divider, the gates of its toggle loop and its select are
  moved to the middle of the clk_ctl registers beside the AXI block, and
  the divider and the cells between it and the select are made strong
  SLVT cells. Repair is kept off the nets from the divider to the select,
  because the divider's output is also data for the AXI registers.

Once the tree is built, each SRAM clock pin is hung on it behind an SLVT
buffer of its own beside the pin, on the net above the leaf of the nearest
register. A register whose clock passes a port branch is not taken as the
nearest, because the branch's buffers would add their delay to the SRAM's
clock. Each source gate of the clock mux is put straight on its test
select's output. The divider is fed by a trunk of its own from the clk_core
root cell, of strong buffers at most 80 um apart, outside the leaf
balancing, so that clk_ctl's leaves arrive with clk_core's. In run N20 the
trunk had 4 buffers over 298.6 um. The forwarded clocks clk_smp_out and
clk_ser_out are fed from the tree net whose arrival brings them to the mean
of their port registers. clk_fab runs from its port to the two register
columns of the observation bus.

After routing, the registers that end the paths still short of setup are
clocked later on purpose (``flow/skew.tcl``). A register takes part only if
its outgoing paths keep over 30 ps of setup slack and its D pin over 30 ps
of hold slack. The registers of one clock net that take part get one buffer
of their own beside them, and a buffer that would bring its registers'
clock past 348 ps in the flow's estimate for rate_a is made larger or taken
out. The bound is the 380 ps limit less two allowances taken from run N19,
rounded down: 15.0 ps for rate_b's clock, which came that much after
rate_a's, and 16.5 ps by which the final rate_a insertion came out above
that run's bound of 357 ps. In run N20 the stage found 2,807 registers
under 10 ps and left 1,213 of them as they were. Each of the 339 buffers
that it placed for the others would have clocked its registers past the
bound, so it took every one out again and kept none. The worst setup slack
stayed at -29.1 ps and the total went from -24.15 ns to -24.17 ns (the
stage's report).

The project's clock check measures these targets in each functional mode
on the final DEF and SPEF, at the clock pin of every flip-flop and SRAM
that a tree reaches. It leaves out the clk_ctl divider, because the divider
takes its clock from the trunk ahead of the leaves by design. The clock
gates and the scan lockup latches are not counted either, because they are
not edge-triggered registers. On the final DEF and SPEF of run N20
(``make checks`` at commit a0d8f3e) all ten figures pass in both rates:

================================================  ======  ========================
target                                            limit   run N20, rate_a / rate_b
================================================  ======  ========================
clk_core skew, both rates                         60 ps   29.9 / 29.9 ps
clk_core insertion from clk_a or clk_b            380 ps  359.9 / 372.0 ps
clk_ctl insertion                                 450 ps  380.1 / 392.3 ps
clk_fab skew                                      60 ps   10.0 ps
clk_fab insertion                                 380 ps  237.6 ps
sample port registers from the clk_core mean      30 ps   7.9 ps
serializer port registers from the clk_core mean  30 ps   10.4 ps
observation port registers from the clk_fab mean  30 ps   5.4 ps
clk_smp_out from its registers' mean              30 ps   12.5 ps
clk_ser_out from its registers' mean              30 ps   4.2 ps
================================================  ======  ========================

Over the registers alone, clk_core's skew is 21.9 ps and its insertion
353.1 ps in rate_a and 365.3 ps in rate_b. The latest arrival is at the
clock pin of u_snapshot.u_ram_a in both rates.

Power grid
~~~~~~~~~~

The grid has one supply pair, VDD and VSS. The standard-cell rails run on
M1 and M2 along every row, and straps on M5, M6 and M7 carry the supply
across the block. The M7 straps are the block's supply pins.

=====  ===========  ==========  =========  =========  ==========  ===========================
layer  direction    width (um)  pitch      offset     spacing     use
=====  ===========  ==========  =========  =========  ==========  ===========================
M1     east-west    0.018       0.54 um    0          -           rails along the rows
M2     east-west    0.018       0.54 um    0          -           rails along the rows
M5     north-south  0.120       5.4 um     0.3 um     0.072 um    straps
M6     east-west    0.288       5.4 um     0.513 um   0.096 um    straps
M7     north-south  0.544       10.8 um    2.7 um     4.856 um    straps, the block's pins
=====  ===========  ==========  =========  =========  ==========  ===========================

The pitch is that of one net. On M5 and M6 each VDD strap runs beside a
VSS strap at the spacing given, and the pair repeats at the pitch. On M7
the spacing puts the two nets half a pitch apart. In run N20 the VDD
straps stand at x = 10.26 + 10.8 k um and the VSS straps at x = 4.86 +
10.8 k um, 20 of each (k = 0 to 19), from the bottom to the top of the
core. The rails join the M5 straps through stacked vias, M5 joins M6, and
M6 joins M7 with cuts at a pitch of 0.078 um in both directions, because
the generated via arrays stand closer than the kit's via spacing allows.
Each SRAM's M4 supply pins join the M5 straps that cross it.

The chip feeds the block from its M8 straps, which run east-west across
the M7 pins. The block expects the M8 straps of each net at a pitch of
21.6 um, VDD at y = 5.4 + 21.6 k um and VSS at y = 16.2 + 21.6 k um, so
each supply has a feed point wherever one of its M8 straps crosses one of
its M7 straps. In run N20 that is 14 rows of 20 points for each supply,
280 each. ``scripts/power_sources.py`` lists the points from a routed DEF
for the static drop analysis, and ``check-power-sources`` holds the
sign-off configuration's list to the layout. The whole sign-off run on run
N20 fed each supply at all 280 points and read a static drop of 1.04% on
VDD and 1.19% on VSS against the specification's 3%. The integration
notes, section Power, give what that leaves to the chip grid.

Resets
------

All resets are active low and are taken synchronously after two-flop
synchronizers, because the kit's scan flop has no reset pin.

==============  ===========  ==================================================
reset           minimum      what it clears
==============  ===========  ==================================================
core_rst_n      32 periods   every register of the clk_core and clk_ctl domains
                of clk_b     that needs a reset: loop, control registers,
                (26.04 ns)   interrupt status and enables, slot valid bits,
                             clock mux select, but not the AXI channels
axi_aresetn     4 rising     the AXI4-Lite slave: channel handshakes and any
                edges of     transfer in progress
                clk_ctl_out
fab_rst_n       4 periods    the valid bits of both observation stages
                of clk_fab
==============  ===========  ==================================================

core_rst_n covers a switch in progress, the second mux handshake that moves
the select to rate A, the synchronizer and the pipeline. When the core
reset's synchronizer releases, clk_ctl starts, and the core and the AXI
slave stay in reset together for 8 more periods of clk_ctl (16 core
clocks). They then leave reset together, so the control registers are
always cleared by a running clk_ctl before the core can read them. The
block leaves reset idle at rate A.

axi_aresetn alone resets only the slave. A transfer in progress gets no
response, and the control registers keep their values, except that a
write whose last handshake completes just before the slave's reset still
writes its register. The interface specification, section AXI4-Lite
slave, gives the cycles. The synchronizer of axi_aresetn is clocked by
clk_ctl, so axi_aresetn counts only at rising edges of clk_ctl_out, which
stops in a core reset (section clk_ctl divider). A core reset alone clears
the slave's registers but not its AXI channels, so a transfer whose
handshakes completed is answered. fab_rst_n alone clears the observation
stages' valid bits.

No port accepts a transfer while the logic behind it is in reset:
``smp_ready``, the AXI ready outputs, ``ser_valid`` and ``obs_out_valid``
are low then, and ``smp_ready`` and the AXI ready outputs are low at every
edge at which a reset clears the logic behind them. Every AXI output comes
straight from a register, so the slave drops its ready outputs one clock
ahead of the reset's action. A reset, from
core_rst_n or axi_aresetn, reaches the slave at a rising edge of clk_ctl.
A handshake that completes on that edge is still taken, the ready outputs
are low from that edge on, and the next edge acts. axi_aresetn then drops
the transfer without a response, and core_rst_n clears the registers. The
interface specification gives the timing that you see at the ports.

Scan
----

Every flop is a scan flop after the flop swap, in 32 chains of near
equal length, with ``scan_en`` on its own buffer tree. Every chain starts
and ends on a clk_core flop, so that the scan ports are timed on clk_core
in the functional modes. The flops of the other trees (clk_ctl, clk_fab
and the clock mux's synchronizers) are cut into pieces of at most 80% of
a chain, and each piece rides inside one chain between clk_core flops. A
lockup latch (DLLx1) stands wherever a chain passes from one tree to
another. No chain is cut after a synchronizer's first stage. In run N20
the 32 chains hold 890 or 891 flops, 28,488 in all, and the other trees'
1,296 flops sit in two pieces, in chains 4 and 29, behind 7 lockup
latches. Each scan flop shifts on its SI pin and drives the next from QN,
so it inverts the bit, and a lockup latch passes it unchanged. A lockup latch drives
only the scan input of the next flop, so the functional modes bound its
paths like a crossing and drop their hold check, and shift mode times
them on scan_clk. The RTL holds the scan ports: ``scan_out`` is
tied low until the chains are stitched. Clock gates have their test enable
tied to ``scan_en``.

``scan_en`` changes only in test, while ``test_mode`` puts scan_clk on
every tree, and every mode of sign-off holds it constant (low in rate_a
and rate_b, high in shift), so no mode times a path from it. The flow's
own constraints leave it free, so that the paths into the scan inputs are
timed and get hold repair, but time only its hold. Timed for setup
against clk_core, its tree to the 17,871 scan enables of the one-band
build read -362.3 ps after the clock tree of run N3, a path that no mode
has, and the timing repair then took the whole clock as out of reach (run
record "Timing repair and the saturation monitor (run N4)").

Units
-----

=====================  ==========================================================
unit                   function
=====================  ==========================================================
input_stage            sample port register, gain multiply with the LFSR
                       dither (one stage), saturation, requantization, zero blocks,
                       radix-4 recoding of ``u``
dsm_band (NUM_BANDS)   two coefficient tables (``sram_256x64``), coefficient
                       unit (ramp, expander, live and standby derived sets),
                       two-stage update of ``x_b`` and ``z_b``
decision_unit          band sum, input terms, decision terms, speculation
coef_sequencer         loop control (run, stop, restart, block counter), retune
                       and ramp timing, ``HS`` and thresholds, the common swap
saturation_monitor     clamp and limit events, restart request, event counter
output_packer          ``ser_data`` and ``ser_valid`` registers
capture_buffer         capture packing into four ``sram_256x128``, read port
snapshot_unit          two ``sram_64x256``, slot valid bits, save and restore,
                       rate switch sequence
axi_csr                AXI4-Lite slave on clk_ctl, registers, memory bridge
clock_reset            clock mux, clk_ctl divider with test bypass, test clock
                       muxes, reset synchronizers and the core hold counter
obs_pipeline           two clk_fab register stages of 513 bits
=====================  ==========================================================

Every product with an input takes ``u`` as its radix-4 Booth multiplier
(five digits) and the stored coefficient as the multiplicand, so each
product has five partial-product rows. The input stage recodes each ``u``
once, in the clock that registers it, and gives every band row and every
sample of the decision unit its own registered copy of the digits. The
decision unit splits the terms of the decisions of block ``k-2`` into a
fixed part, ``HS`` summed over the four lags, which the band sum adds one
clock early, and ``-2 HS`` for each decision of +1, which the base stage
adds. All these sums are exact, so ``x``, ``z`` and ``Y`` are those of the
equations above.

SRAMs, clock gates, the clock mux and synchronizers are used only through
the wrappers ``sram_256x64``, ``sram_64x256``, ``sram_256x128``,
``clock_gate``, ``clock_mux`` and ``sync_2ff``. An SRAM wrapper's read data
is valid in the clock after a read and is not used at any other time.

Unit connections
~~~~~~~~~~~~~~~~

The registers of ``axi_csr`` are in the clk_ctl domain and are read by the
clk_core units directly, since the two clocks are synchronous. A command
from ``axi_csr`` is a pulse of one clk_ctl cycle, which the receiver turns
into a pulse of one core clock by detecting its rising edge. An event
towards ``axi_csr`` is a pulse of exactly two core clocks, so that one
clk_ctl edge sees it. Status levels and counters are read as they are,
through the copies that the section on transfers between clk_core and
clk_ctl describes.

Memory access from ``axi_csr`` to a unit on clk_core uses a four-phase
handshake: ``req`` rises with the address and data stable, the unit serves
it and raises ``ack`` with the read data, ``req`` falls, then ``ack``
falls.

The rate switch between ``snapshot_unit`` and the loop (``coef_sequencer``
and the units it controls) is also a sequence of level handshakes:

#. ``switch_prep_req`` rises with ``switch_prep_rate``. The coefficient
   units expand the target sets into the standby buffers and the loop
   raises ``switch_prep_done``.
#. ``switch_stop_req`` rises. The loop stops accepting samples at the next
   block boundary, drains, holds, and raises ``switch_stopped``. While it
   is high, ``switch_state`` (1,024 bits) is the snapshot vector.
#. The snapshot unit saves, moves ``sel_rate`` and waits for
   ``mux_settled`` with the new source.
#. ``switch_restart_req`` rises with ``switch_restore_valid`` and
   ``switch_restore_state`` stable and ``rate`` at the new value. The loop
   loads the history (or restarts cold), swaps the live sets and runs:
   ``switch_stopped`` falls.
#. The snapshot unit drops its three requests, and the loop drops
   ``switch_prep_done``.
