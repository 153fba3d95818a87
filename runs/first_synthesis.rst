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

===========================  ===========  ==============
unit                         cells        plan estimate
===========================  ===========  ==============
one dsm_band                 about 72,000 18,000
decision_unit                about 41,000 6,000
input_stage                  4,078        3,000
coef_sequencer               2,968        2,500
snapshot_unit                2,896        2,000
obs_pipeline                 1,541        1,100
rest (AXI, capture, clocks)  about 4,000  4,600
===========================  ===========  ==============

The difference of the two runs gives about 72,000 cells for one band.
Inside a band, each of the eight update rows (four state words and four
output words) takes about 4,500 cells, the input terms 4,600 and the
expander 7,400. The decision unit's four input-term trees take 5,900 to
7,800 cells each.

Choice of NUM_BANDS
-------------------

The sizing rule sets NUM_BANDS within 2 to 5 to come nearest 80,000 cells,
so NUM_BANDS is 2. At that value the block is still 2.5 times the planned
size and past the about 110,000 cells that one sign-off level fits on this
machine, so the next step is to cut the band's arithmetic, not its
function: narrower output coefficients (PM needs about 13 significant
bits, not 18), products recoded on the 10-bit input rather than on the
18-bit coefficient, and shared input terms between the band and the
decision unit. The count is taken again after that change.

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
mended before placement is judged again.
