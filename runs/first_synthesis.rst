First synthesis
===============

The first synthesis of the complete RTL (synthesis script
``tools/synth.tcl``, SS Liberty of LVT, RVT and SLVT, hierarchy kept for
modules of 300 cells or more) gave 346,823 cells at NUM_BANDS 4, about 4.3
times the planned 80,000. At NUM_BANDS 2 it gave 203,433 cells.

Cells by unit
-------------

The table adds the kept modules of each unit at NUM_BANDS 4. Small modules
are folded into their parents, so the figures are rounded.

===========================  ============  ==============
unit                         cells         plan estimate
===========================  ============  ==============
one dsm_band                 about 72,000  18,000
decision_unit                about 41,000  6,000
input_stage                  4,078         3,000
coef_sequencer               2,968         2,500
snapshot_unit                2,896         2,000
obs_pipeline                 1,541         1,100
rest (AXI, capture, clocks)  about 4,000   4,600
===========================  ============  ==============

The difference of the two runs gives about 72,000 cells for one band.
Inside a band, each of the eight update rows (four state words and four
output words) takes about 4,500 cells, the input terms 4,600 and the
expander 7,400. The decision unit's four input-term trees take 5,900 to
7,800 cells each.

Choice of NUM_BANDS
-------------------

The sizing rule sets NUM_BANDS within 2 to 5 to come nearest 80,000 cells,
so NUM_BANDS is 2. At that value the block is still 2.5 times the planned
size and past the plan's estimate of about 110,000 cells for one sign-off
level on this machine, so the next step was to cut the band's arithmetic,
not its function: narrower output coefficients (PM needs about 13
significant bits, not 18), products recoded on the 10-bit input rather
than on the 18-bit coefficient, and common input terms for the band
and the decision unit. The count is taken again after that change.

Placement at NUM_BANDS 4
------------------------

The same RTL placed at NUM_BANDS 4 (run P1) missed setup by 2,501 ps in
rate_a and 2,369 ps in rate_b. The worst endpoints, from the placement
report:

.. code-block:: text

   -2501.0  22 u_clock_reset.core_rst$_DFF_P_/QN -> u_core.u_input.lfsr[53]$_DFFE_PP_/D
   -2304.4  33    433 u_core.u_input -> u_core.g_band[0].u_band
   -2110.4  43    723 u_core.u_input -> u_core.u_decision
   -1654.2  62     61 u_core.u_sequencer -> u_core.u_sequencer
    -800.6  36    238 u_core.g_band[2].u_band -> u_core.g_band[2].u_band

The input stage steps its LFSR eight places with the reset in the same
clock, and its outputs feed the band input terms and the decision unit
over the whole die without a register. These are RTL faults, to be
fixed before placement is judged again.

Trial of the restructured loop arithmetic
-----------------------------------------

The band (``dsm_band``) and the decision unit (``decision_unit`` at
NUM_BANDS 2) were synthesized alone, before and after the restructure, with
the settings of the synthesis script (SS Liberty of LVT, RVT and SLVT,
registers kept by name, hierarchy kept for modules of 300 cells or more)
and a unit constraint: rate A's core clock of 678.17 ps, 20 ps setup
uncertainty, a 5% late derate on cells and nets, and every input 80 ps
after the clock. Scan flops are not in these runs, since they replace the
flops after the floorplan. Slack is synthesis's own estimate of the layout.

==========================  ===============  ===============  ==================
unit                        cells before     cells after      worst slack after
==========================  ===============  ===============  ==================
dsm_band                    126,165          70,705           -37 ps
decision_unit, 2 bands      75,416           38,580           +5 ps
dsm_core, 2 bands           not run          185,326          -203 ps
==========================  ===============  ===============  ==================

Before the restructure both units missed by more than 500 ps (-575 and
-529 ps). The main cause of their size was the adder row module of the
carry-save trees. At 41 bits it passed the size at which the hierarchy is
kept, so each row was built once for all its places, as a full-width adder
without the constant bits of its operands. The trees now write their
adders in place. The other changes are these:

- Each input ``u`` is recoded once in the input stage, and every product
  with an input takes it as the multiplier. A product has five rows
  instead of nine (band) or eleven (decision unit), and the live sets hold
  the 18-bit ``EU`` and 21-bit ``HS`` instead of their digits.
- Each band row and each sample of the decision unit gets its own copy of
  the input digits and of the decisions, and the output rows of a band
  read a copy of the state words.
- Stage 1 of a state or output word reduces the terms that do not wait for
  the state (input terms, older decision terms, constants and the +1 of
  negative top digits, now counted when the set loads) beside the first
  levels of the products, and keeps four carry-save words instead of two.
  Stage 2 still has four adder levels before its carry-propagate adder.
- The older input place of a band and the two older input blocks of the
  decision unit are kept as three carry-save words.
- The decision unit adds the fixed part of the terms of block ``k-2`` in
  the band sum and only ``-2 HS`` of each +1 decision in the base stage,
  which saves a level and the count of ones there. The offset of block
  ``k-1`` is added in the band sum too, and loads with the sum stage's
  terms at a swap.

Inside the band alone the worst paths after the change are the
expander's 68-bit sums (-37 ps), which are not in the loop, and stage 2 of
the state words (-31 ps: four adder levels, the 41-bit carry-propagate
adder and the saturation). Stage 1 is no longer among the worst paths. In
the decision unit the base stage and the older input terms are met with
5 to 8 ps to spare.

In ``dsm_core`` at NUM_BANDS 2 the two bands are one module built once for
both places, so synthesis gives the paths across its ports a guessed share
of the period. Its whole-design estimate misses by 203 ps (decision stage)
and the band's own paths by up to 104 ps. These figures come before
placement and the register copies that placement can make.

The count per band is still about 2.8 times the plan's 18,000 and that of
the decision unit 2.6 times its 6,000. At NUM_BANDS 2 the loop core alone
is 185,326 cells, so the block stays past the plan's estimate of about
110,000 cells for one sign-off level on this machine. The remaining cells
are mostly partial-product bits, fixed by the formats: about 60 products
of 10 to 20 bits per band each clock (12 of ``M``, 16 of ``PM``, 32 of
``EU``) and 38 products of ``HS`` in the decision unit, at about 3.5 cells
a bit, plus about 8,500 registers per band. Narrower stored formats
(``PM`` fits 15 bits and ``HB`` 16 bits over every reference position at a
loop gain up to 0.03) would save under 5%. What was not run: placement,
scan flops in the trial, and the full synthesis of the block.

Second choice of NUM_BANDS
--------------------------

The synthesis script was run on the whole block with the restructured
arithmetic and the control changes of the same round, at both candidate
values (``make synth NUM_BANDS=n``, 4 threads):

==========  ==========  ====================================================
NUM_BANDS   cells       worst slack, synthesis estimate
==========  ==========  ====================================================
2           191,566     -74.8 ps (decision terms into the base stage)
1           121,046     -62.6 ps (decision register into a band state row)
==========  ==========  ====================================================

At 2 bands the block is past the plan's estimate of about 110,000 cells
for one sign-off level on this machine. This record then read the planned
cells of the specification's limits (160,000) as the size limit, and took
the statement of work's sizing rule as leave to go below the band range.
On that reading 1 came nearest 80,000, so NUM_BANDS was set to 1 for runs
N1 to N5. One band needs two of the coefficient SRAMs, so that build holds
8 SRAMs (two ``sram_256x64``, two ``sram_64x256`` and four
``sram_256x128``). The remaining cut that would bring a band near its
estimate is an architecture change (the band state held in output
coordinates, which removes the 16 ``PM`` products of a band and most of
the decision unit's input products). It needs a review of the plan first
and is not made here.

Correction
----------

Both readings were wrong, and the block is built with NUM_BANDS 2 from
commit 73dc49b on. The statement of work accepts a band count of 2 to 5,
and the specification allows no value below it, because a one-band block
drives one carrier where the radio needs several. The sign-off size check
passes synthesized cells up to 1.5 times the planned cells of the limits
(``size_ratio`` 1.5 on ``cells`` 160,000), so up to 240,000, and the
two-band block at 191,566 cells (run S3) is inside it. The figure of about
110,000 cells for one sign-off level was the plan's estimate, not a
measured bound, and the whole sign-off run on N5 (120,705 cells at synthesis,
165,158 routed, NUM_BANDS 1) took 67 minutes and fitted. Whether the
two-band block fits one whole sign-off run on this machine is measured by
that run, which is still to come.

=====================  ========================  ======================================
item                   as read for N1 to N5      corrected
=====================  ========================  ======================================
band count             may go below 2 to 5       2 to 5, no value below
size limit             160,000 cells             240,000 cells (1.5 x 160,000)
fit of one level       about 110,000 cells       the plan's estimate, to be measured
NUM_BANDS              1                         2 (191,566 cells, run S3)
SRAMs                  8                         10
=====================  ========================  ======================================

The two-band block holds four ``sram_256x64`` coefficient tables, two
``sram_64x256`` snapshot memories and four ``sram_256x128`` capture
memories. The figures of runs N1 to N5 are those of the one-band build.
The two-band layout is being built, and its figures are to come.
