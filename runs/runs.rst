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
T3     route       1          -           -217.6          -106,209     -1.6      0          0                 183.816 x 255.690
T3     final       1          -           -314.5          -355,243     6.7       0          0                 183.816 x 255.690
N3     route       1          -           -247.6          -309,949     -6.4      0          0                 183.816 x 255.690
N3     final       1          136,635     -247.7          -311,211     3.2       0          0                 183.816 x 255.690
E1     route       1          -           -147.3          -166,435     -7.9      0          0                 183.816 x 255.690
A      route       1          -           -93.9           -72,436      -5.5      0          0                 183.816 x 255.690
B      route       1          -           -92.5           -45,123      4.4       0          0                 183.816 x 255.690
N4     route       1          120,713     -33.0           -3,113       0.2       0          0                 183.168 x 254.880
N4     final       1          164,787     -11.2           -221         7.5       0          0                 183.168 x 254.880
N5     final       1          165,158     +3.8            0            8.3       0          0                 183.168 x 254.880
N6     placement   2          190,248     -222.9          -191,801     20.0      not run    not run           216.702 x 301.860
N6     route       2          -           -73.0           -58,723      -8.3      0          0                 216.702 x 301.860
N6     final       2          255,756     -74.1           -59,311      6.4       0          0                 216.702 x 301.860
N7     route       2          -           -67.1           -51,500      -12.1     0          0                 216.702 x 301.860
N7     final       2          259,337     -67.2           -52,004      5.8       0          0                 216.702 x 301.860
N8     route       2          203,968     -75.5           -18,497      -2.2      0          0                 222.804 x 310.230
N8     final       2          240,720     -75.8           -18,761      3.9       0          0                 222.804 x 310.230
N9     route       2          203,632     -62.0           -22,639      -2.5      0          0                 223.128 x 310.770
N10    route       2          193,681     -43.7           -11,788      -12.2     0          0                 218.322 x 304.020
N11    route       2          193,287     -64.3           -32,737      -2.8      0          0                 218.538 x 304.290
N11    final       2          247,792     -64.3           -34,070      5.1       0          0                 218.538 x 304.290
N12    route       2          193,287     -45.1           -25,621      -14.9     0          0                 218.538 x 304.290
N12    final       2          258,024     -24.0           -16,940      -14.9     0          0                 218.538 x 304.290
N13    route       2          193,287     -70.3           -21,122      -4.1      0          0                 218.538 x 304.290
N14    route       2          193,287     -62.2           -21,409      -4.9      0          0                 218.538 x 304.290
N14    final       2          247,356     -51.2           -18,469      -4.9      0          0                 218.538 x 304.290
N15    final       2          247,356     -51.2           -18,469      -4.9      0          0                 218.538 x 304.290
N16    final       2          247,115     -51.2           -21,459      -4.9      0          0                 218.538 x 304.290
N17    route       2          193,287     -85.9           -57,053      -6.5      0          0                 218.538 x 304.290
N18    final       2          247,115     -51.2           -21,459      -4.9      0          0                 218.538 x 304.290
N19    route       2          193,859     -51.7           -15,147      -2.6      0          0                 218.538 x 304.290
N19    final       2          250,499     -14.1           -4,450       -3.4      0          0                 218.538 x 304.290
N20    route       2          193,770     -54.1           -35,494      -0.9      0          0                 218.484 x 304.290
N20    final       2          256,513     -29.2           -24,366      2.1       0          0                 218.484 x 304.290
=====  ==========  =========  ==========  ==============  ===========  ========  =========  ================  ===============

Cells are those of synthesis (all standard cells, SRAMs aside), and for
P2, R1 and N1 the placed or routed standard cells. P1 is ``make place`` at
NUM_BANDS 4, and S2 the synthesis script alone at NUM_BANDS 2, both from
the RTL of the first complete synthesis. P2 is ``make place`` at NUM_BANDS
2 on the RTL of the loop's second round. R1 is the first run to GDS, on
the RTL of P2 with the new clock tree, routing, ECO and hand-off stages,
and it routed with 8 tracks of global-route overflow allowed. S3 and S4
are synthesis of the restructured arithmetic at two bands and one band,
after which NUM_BANDS was set to 1, below the accepted range of 2 to 5,
until commit 73dc49b set it to 2 (run record "First synthesis", section
Correction).

N1 is ``make handoff`` at commit ee93f3c (synthesis 118,634 cells), with 0
global-route overflow and 0 router violations. Its hold figure is
rate_a's, and shift mode misses hold by 25.3 ps after routing. N2 is the
flow of CI on a clean checkout of commit dfcc7a4, which leaves gated port
registers on their clock gate (127 port registers on the north branch
instead of 192), with rate_b at -449.3 ps and shift hold at -6.3 ps. T3
is ``make handoff`` at commit 0f044b1 (input terms on a clock of their
own, scan chains from clk_core to clk_core) with the clock tree hooks of
N1. Its final row is the ECO that still repaired setup, which resized
70,675 cells, and with a hold-only ECO the same routed database finished
at -217.8 ps. N3 is ``make handoff`` at commit 2aab21a with the new clock
trees (synthesis 122,744 cells), the run of the second whole sign-off.
CI's flow of commit acb0eb5 routed it again with the same figures.

E1, A and B are experiments on N3's netlist with the flow's constraints
and repair settings changed one after the other, and N4 is ``make
handoff`` at commit bf142b3 (the saturation monitor's YLIMIT copies,
synthesis 120,713 cells) with all of them. Its route row is before and its
final row after the ECO's repair on extracted metal (run record "Timing
repair and the saturation monitor"). N5 is ``make handoff`` at commit
44b8721, N4's layout through the ECO with the useful skew stage after it
(run record "Useful skew on the routed database").

N6 is ``make handoff`` at commit 37c2f6e, the first layout at NUM_BANDS 2
(run record "Two-band layout"). N7 is ``make handoff`` at commit ed0778f.
N8 to N12 are ``make handoff`` on the RTL and flow changes after N7 (run
record "Closing by class at two bands", section Runs N8 to N12). N8 has
the band rows' pair sums, and N9 these and the other changes, stopped in
the useful-skew stage. N10 has all but the pair sums and was stopped in
its ECO stage. N11 is N10 with the copies of the band rows' masks, at
commit ab43339, and N12 is N11 with the clock mux held by the clock ports
and the routed repair held to four passes, at commit a1cf2e0. N13 to N15
are ``make handoff`` from synthesis (same record, section Runs N13 to
N15). N13, at commit 0dc77f6, has the clock mux gathered by the clock
ports and the reset hold dropped in shift, and was stopped in its
useful-skew stage. N14, at commit edaea50, adds the threshold recovery
after the tree. N15, at commit d479eb9, has a final DEF that equals N14's
byte for byte. N16 to N18 are in the same record, section Runs N16 to N18.
N16, at commit 389c080, is N15's ECO database through the useful-skew
stage with a lower bound on the latest clock arrival. N17, at commit
a622600, is N15's placement from the clock tree on with the clock test
selects unloaded, and was stopped in its useful-skew stage. N18 is ``make
final`` from synthesis at commit 13c6b2d, with the views written at commit
f55d41d, and its final DEF equals N16's byte for byte. It is the layout of
release 1.0. N19 is ``make final`` from synthesis at commit 760b277, the
RTL that mends the faults that the new system simulations found, with
the views written by ``make views`` on it (record "Run N19, the mended
RTL"). N20 is ``make final`` at commit 44e2099, the RTL that mends two
faults of the AXI slave, with SLVT buffers at the SRAM clock pins, none of
them below a port branch, and a useful-skew bound of 348 ps. Its stages up
to placement come from a first run of commit 65b5cd0, whose inputs to them
are the same. Its views were written by ``make views`` at commit a0d8f3e
(record "Run N20, the AXI reset at power-up and the capture arm").

The records that decided something are in this folder:

- "First synthesis" gives the cell count per unit, the trial of the
  restructured arithmetic and the choice of NUM_BANDS.
- "First routed runs (R1 and N1)" takes the flow to GDS at two bands and
  at one band, with what the congestion map and the clock trees showed
  and the fixes.
- "First whole sign-off run (run N1)" is the first whole sign-off run.
- "Second pass to GDS (run N3)" gives the changes that N1's sign-off
  called for, and run N3.
- "Second whole sign-off run (run N3)" is the second whole sign-off run.
- "Timing repair and the saturation monitor (run N4)" gives what N3's
  repair logs showed, the constraint, repair and RTL changes that
  followed, and runs E1 to N4.
- "Third and fourth whole sign-off runs (runs N4 and N5)" covers the
  sign-off runs on N4 and N5.
- "Useful skew on the routed database (run N5)" gives what N4's routed
  database showed, the useful-skew stage and run N5.
- "Two-band layout (run N6)" gives the two-band floorplan and layout.
- "Two-band decision" gives the whole sign-off run on run N6, its fit on
  the machine, and how the two-band block is closed.
- "Closing by class at two bands" gives the crossings fix, the trials on
  the clock trees and band regions, run N7, its sign-off timing, the
  changes after it, runs N8 to N18 and the whole sign-off runs on N15
  and N18.
- "Run N19, the mended RTL" gives the RTL faults that the new system
  simulations found, the mends, run N19 and the whole sign-off run on it.
- "Run N20, the AXI reset at power-up and the capture arm" gives the two
  faults of the AXI slave that the next system simulations found, the
  mends, the changes to the clock tree, run N20 and the whole sign-off run
  on it.
- "Mutant survivors" gives the mutant survivors at two bands and their
  tests.
- "Checks at two bands" gives the system simulations, latency and pole
  radius at two bands.
- "Release 1.0 results" gives the rate switch, latency, reset and scan-shift
  results of release 1.0.
- "Pole radius and chain difference", "Retune residue" and "Noise
  transfer and in-band noise" are the model studies.
