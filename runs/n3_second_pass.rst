Second pass to GDS (run N3)
===========================

The first whole sign-off run on run N1 (run record "First whole sign-off
run (run N1)") and the project's checks on N1 called for changes in the
RTL, the constraints, the scan stitching, the clock trees and the ECO.
This record gives each change with the figure that called for it and the
figure after it. Run N3 is ``make handoff`` at commit 2aab21a, and the
second whole sign-off run is on it.

Input terms
-----------

Sign-off on N1 reported the input stage's digits into the band's input
terms as the worst path (setup -296.6 ps in rate_a at SS), and the decision
unit's input terms missed by about 262 ps at routing. Each band row and
each sample of the decision unit now keeps a copy of the digits a clock
after the input stage, and the trees behind the copies end in three words.
The latency grows from 9 to 10 core clocks, 728 flops more, and synthesis
gives 122,744 cells. An even cut after the Booth rows cost 4,476 flops and
missed in its first clock, so it was not kept.

=================================  ==============  ==============
placed in rate_a at SS             before          after
=================================  ==============  ==============
band input terms                   -201.6 ps       -129.2 ps
decision unit input terms          -184.5 ps       -110.0 ps
input stage to the digit copies    (no stage)      +311.7 ps
total negative slack               -185,271 ps     -90,128 ps
=================================  ==============  ==============

Scan chains and static nets
---------------------------

N1's chains 30 and 31 ended on a clk_fab and a clk_b flop, so the scan
ports were timed across clocks in the functional modes (scan_out[31] at
-339.6 ps, scan_in[31] into a clk_fab flop at -469.2 ps in rate_b) and the
crossings check listed them. Every chain now starts and ends on clk_core.
The 1,275 flops of the other trees sit in three chains as pieces between
lockup latches, and each tree is ordered along narrow stripes. The latch
paths between trees are bounded like crossings in the functional modes,
because the early run's constrained check refused them cut outright
('clk_ctl to clk_fab: no bound on the paths to u_obs.stage1_data[21]/SI').

The test_mode net, which the flow's constraints hold constant, had no
repair and reached 0.76 ns of slew at the clk_ctl select, and the clk_b
port met logic without a buffer. Constant nets now get repeaters before
global routing, and every port that meets logic gets a buffer at its pin.

==================================  ===============  ===============
figure                              N1               trial at ade2ad0
==================================  ===============  ===============
lockup latches                      4                9
scan wire between chain cells       242,898 um       31,935 um
routed wire                         1.37 m           1.15 m
worst slew (electrical, SS)         0.762 ns         0.260 ns
route setup rate_a / rate_b         -375.7 / -415.5  -270.9 / -261.3
==================================  ===============  ===============

ECO on the routed database
--------------------------

On the first handoff of this pass the final database came out 97 ps worse
than routing (-314.5 against -217.6 ps in rate_a). The ECO's setup repair,
by threshold and same-footprint size, had resized 70,675 cells while its
worst path (scan_en into a clk_fab flop under the flow's constraints)
stayed out of reach. The ECO now repairs hold only, in the flow's
constraints and in shift, and the same routed database then finished at
-217.8 ps in rate_a and -86.2 ps in rate_b, with hold at 3.9 ps.

Clock trees
-----------

The clock tree check counted the clk_ctl divider as a clk_core register,
which added about 110 ps to the skew figure, and even without it the tree
of N1's hooks missed. The decision unit's region kept its clock buffers
outside the fence, up to 45 um from their registers. One clock gate per
unit drove up to 2,600 registers through a subtree of its own, and the
divider stood by the AXI block, where no clk_core net arrived early. The
regions are taken away at the clock tree, every clock gate is copied for
each group of 24 neighbouring registers, the builder copies no gate, the
divider stands at the middle of the clk_core registers, and the forwarded
clocks are fed from the net that brings them to their registers' mean.

================================  ==================  ==================
rate_a, clock tree check          N1's hooks          new hooks, routed
================================  ==================  ==================
clk_core skew                     77.1 ps             43.0 ps
clk_core insertion                490.7 ps            343.4 ps
clk_ctl insertion                 468.3 ps            361.5 ps
clk_smp_out from its registers    30.7 ps             12.5 ps
verdict                           fail, 4 figures     pass, 10 of 10
================================  ==================  ==================

The first column is the check on N1's hooks at commit 28d0f76 with the
divider left out, the second the check on a routed and extracted trial
with the new hooks. The balanced tree no longer clocks the decision unit
late by chance, which had given its paths 40 to 60 ps. The final setup in
rate_a is -247.7 ps with the new tree against -217.8 ps with the old
hooks on the same netlist, and shift hold 6.7 ps against -13.5 ps. The
gate copies first took the same name for the instance and its net, which
the sign-off command's netlist reader refused, so the net now has its own
name (commit 2aab21a).

Run N3
------

===============================  ================  ================
figure                           route             final
===============================  ================  ================
setup rate_a                     -247.6 ps         -247.7 ps
setup rate_b                     -116.0 ps         -116.1 ps
total negative slack, rate_a     -309,949 ps       -311,211 ps
hold, functional                 -6.4 ps           3.2 ps
hold, shift                      1.5 ps            6.7 ps
global-route overflow            0                 0
router violations                0                 0
===============================  ================  ================

These are the flow's own reports with extracted parasitics at both
corners. The die is 183.816 x 255.690 um, the final layout has 136,635
standard cells at 67.1% of the core, and 16.2% of them are SLVT.
