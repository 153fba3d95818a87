Run table
=========

Each row is one run that reached the stage named. Timing is at SS
(0.63 V, 100 C) with the specification's uncertainty and 5% derates, ideal
clocks at placement. The SRAMs have a typical-only view, so every figure
that passes through them is an estimate.

=====  ==========  =========  ==========  ==============  ===========  ========  =========  ================  ===============
run    stage       NUM_BANDS  cells       WNS rate_a ps   TNS rate_a   hold ps   overflow   DRC count         die um
=====  ==========  =========  ==========  ==============  ===========  ========  =========  ================  ===============
P1     placement   4          346,823     -2,501.0        -8,324,024   11.2      not run    not run           269.30 x 375.30
S2     synthesis   2          203,433     not placed      not placed   -         -          -                 -
P2     placement   2          219,741     -421.6          -759,371     28.8      not run    not run           218.16 x 303.75
=====  ==========  =========  ==========  ==============  ===========  ========  =========  ================  ===============

Cells are those of synthesis (all standard cells, SRAMs aside), and for P2
the placed standard cells. P1 is
``make place`` at NUM_BANDS 4, and S2 the synthesis script alone at
NUM_BANDS 2, both from the RTL of the first complete synthesis. P2 is
``make place`` at NUM_BANDS 2 on the RTL of the loop's second round; it
misses 425.6 ps in rate_b and places at 68.3% utilization (standard cells
and SRAMs over the core). Its worst paths are the AXI ready outputs gated
by the core reset register, then the band state rows (-370 ps, depth 19
to 34), the decision-to-band loop path (-365 ps) and the input stage into
the bands and the decision unit (-343 ps). The
records that decided something are in this folder:

- ``first_synthesis.rst``: the cell count per unit and the choice of
  NUM_BANDS.
- ``r1_pole_radius.rst``, ``r2_retune.rst`` and ``noise_transfer.rst``:
  the model studies.
