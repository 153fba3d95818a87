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
R1     final       2          248,370     -541.2          -1,255,850   -43.6     8          0                 218.16 x 303.75
S3     synthesis   2          191,566     not placed      not placed   -         -          -                 -
S4     synthesis   1          121,046     not placed      not placed   -         -          -                 -
N1     route       1          149,849     -375.7          -360,423     -46.6     0          0                 182.034 x 253.260
N1     final       1          149,849     -375.4          -367,132     -41.7     0          0                 182.034 x 253.260
N2     route       1          -           -373.6          -286,467     -45.9     0          0                 182.034 x 253.260
=====  ==========  =========  ==========  ==============  ===========  ========  =========  ================  ===============

Cells are those of synthesis (all standard cells, SRAMs aside), and for
P2, R1 and N1 the placed or routed standard cells. P1 is ``make place`` at
NUM_BANDS 4, and S2 the synthesis script alone at NUM_BANDS 2, both from
the RTL of the first complete synthesis. P2 is ``make place`` at NUM_BANDS
2 on the RTL of the loop's second round. R1 is the first run to GDS, on
the RTL of P2 with the new clock tree, routing, ECO and hand-off stages; it
routed with 8 tracks of global-route overflow allowed. S3 and S4 are
synthesis of the restructured arithmetic at two bands and one band, which
set NUM_BANDS to 1. N1 is ``make handoff`` at commit ee93f3c (synthesis
118,634 cells), with 0 global-route overflow and 0 router violations; its
hold figure is rate_a's, and shift mode misses hold by 25.3 ps after
routing. N2 is the flow of CI on a clean checkout of commit dfcc7a4, which
leaves gated port registers on their clock gate (127 port registers on
the north branch instead of 192): rate_b -449.3 ps, shift hold -6.3 ps. The
records that decided something are in this folder:

- ``first_synthesis.rst``: the cell count per unit, the trial of the
  restructured arithmetic and the choice of NUM_BANDS.
- ``n1_first_route.rst``: the flow to GDS at two bands and at one band,
  what the congestion map and the clock trees showed, and the fixes.
- ``signoff_full_n1.rst``: the first whole sign-off run, on run N1.
- ``r1_pole_radius.rst``, ``r2_retune.rst`` and ``noise_transfer.rst``:
  the model studies.
