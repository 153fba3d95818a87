Closing by class at two bands
=============================

This record follows the two-band decision record. Each class that was
worked on has its cause, its fix or the trial that did not pay, and the
figures before and after. Run N6 (``make handoff`` at commit 37c2f6e) is
the reference throughout. Every trial ran on 8 threads unless it says
otherwise, and timing is at SS with the specification's uncertainty and
5% derates.

Crossings
---------

The whole sign-off run on N6 failed one crossing entry, the clk_b gate's
enable returning to clk_core through the two-flop synchronizer
``u_sync_core`` in rate_a, because it matched nothing. rate_a held the
gate's enable pin at 0 by case analysis. In N6 one inverter drives both
that pin and ``u_sync_core``'s input, and the crossing check reads the
constant on the net, so the crossing disappeared. In N5 a buffer had
split the net and the crossing was seen. The entry's need therefore hung
on the buffering of the layout.

The case analysis now goes on the closed gate's output (``GCLK``), which
states the same thing about the mode, a gate that passes no clock, and
leaves the enable free in every layout. rate_b does the same for the clk_a
gate and gets the matching entry for ``u_sync_a`` into ``u_sync_core``.

``signoff run --only crossings`` on N6's layout with the new constraints
passed every entry (11 of 11 items). Its only failure was the pending row
for this entry, which now has nothing under it and has been removed.

.. code-block:: text

   rate_a  u_clock_reset.u_clock_mux.u_sync_b.stage2  clk_b  u_clock_reset.u_clock_mux.u_sync_core.stage1[1]  clk_a  synchroniser/u_clock_reset.u_clock_mux.u_sync_b.stage2*#2
   rate_b  u_clock_reset.u_clock_mux.u_sync_a.stage2  clk_a  u_clock_reset.u_clock_mux.u_sync_core.stage1[0]  clk_b  synchroniser/u_clock_reset.u_clock_mux.u_sync_a.stage2*#2

Clock insertion
---------------

N6 misses both insertion limits after routing: clk_core arrives at its
latest register 394.6 ps after the clock port (limit 380) and clk_ctl
475.4 ps (limit 450). The own check takes the latest arrival with the 5%
late derate on the whole path, which adds about 18 ps at clk_core's depth.
The clock path to a late band register in N6 reads:

.. code-block:: text

   port and port buffer (BUFx4f)          53.0
   test select, gate, join, output select 88.9   (141.9 at the tree's root)
   root BUFx12f, BUFx16f, BUFx12f         96.7
   BUFx6f (12.6 fF)                       44.3
   BUFx12f, BUFx10, leaf gate copy        91.9   (375.6 at the register)

clk_ctl adds the divider to this. The divider sits in the middle of the die
on a trunk net that arrives after about 200 ps, the earliest that the tree
offers there. From its clock pin to the clk_ctl registers at the north
edge it took 233.5 ps, of which 55 ps were a plain signal wire of 120 um
between the divider's inverter and the clk_ctl select: the tree builder
had taken the select north to the registers that it drives.

Three changes were tried on the clock trees, each on a trial flow from
the N6 netlist, and none paid:

=========================================  ==================  ==================  ===============
trial                                      clk_core            clk_ctl             setup rate_a
=========================================  ==================  ==================  ===============
N6                                         394.6 ps routed     475.4 ps routed     -73.0 ps routed
C1: strong tree buffers only, divider      latency 373.0 to    453.2 ps at CTS     not routed
moved beside the select at the north       397.3 ps at CTS     (N6 435.8)
                                           (N6 368.6 to 387.7) CTS
C2: select held beside the divider during  393.7 ps routed     497.6 ps routed     -99.8 ps routed
the tree, BUFx12f on the clock ports
=========================================  ==================  ==================  ===============

C1 limited the tree to BUFx12f, BUFx16f and BUFx24. The builder then used
272 leaf buffers for 680 and one level less, but its latency came out
about 5 ps later, so the weak buffers were not what held it. Beside the
select at the north the divider no longer drives a long wire (172.1 ps
from its clock pin to the clk_ctl registers, against 233.5), but the
earliest clk_core net within 60 um of it arrives at 281.1 ps, against an
aim of 193.9, and clk_ctl came out later. In C2 the select stayed in the
middle (108.3 161.1 um), and the clk_ctl tree then ran the 116 um north
itself: 225.4 ps from the divider, no better than the wire, and clk_ctl
arrived 111.8 ps after clk_core on average. The strong port buffer moved
clk_core by 0.9 ps. C2's setup is 27 ps worse than N6's after routing
(CTS -93.5 ps against -80.3), which was not traced further.

The trials show the limit. clk_core's root stands 142 ps after the port,
behind the port buffer, the test select, the gate, the join and the output
select, and its leaves 300 um away arrive about 200 ps later. clk_ctl adds
the divider's clock-to-output, its inverter and the select, about 106 ps,
to an early trunk net, and then needs its own tree to the north, so it
arrives 75 to 110 ps after clk_core while its limit is 70 ps higher. Both
limits need a faster trunk, a tree of fewer and stronger stages on M6 and
M7 built by the flow's own script, which is the next step.

Setup in rate_a
---------------

The report of failing paths on N6's routed and extracted layout splits the
worst paths of the loop as follows (ps, and um of Manhattan distance from
start to end):

============================================  =====  =====  =====  ==========  =====  ========
path                                          slack  logic  wire   best wire   skew   distance
============================================  =====  =====  =====  ==========  =====  ========
band state row to band state row              -73.0  423.1  134.7  19.2        -23.9  57.3
band state row to band state row              -72.9  544.1  52.7   6.8         -27.9  20.3
decision to band state row                    -60.6  454.6  67.7   33.8        -39.5  104.9
decision unit's base                          -60.3  568.2  52.4   15.0        -19.8  45.2
band state row to band output row             -57.5  481.7  25.7   10.5        -27.4  32.5
============================================  =====  =====  =====  ==========  =====  ========

Logic takes 420 to 570 ps of the 678 ps, the launch register another 50
to 95 ps, and the 5% derates on a clock of about 350 ps cost 20 to 45 ps
of skew on every path. Wire adds 25 to 135 ps, 15 to 115 ps more than the
best wires would.

The decision record named compact band regions as the first step. A band's
state and output rows (4,546 um2 of its 10,521 um2) were placed in a room
of their own beside and below the decision unit, under the band's tables,
since in N6 they sat at the south edge, the state rows about 100 um and
the output rows about 140 um below the decision unit. The rest of the band
kept what was left of its half.

=========================================  ============  ============  ==========  ==========
trial                                      band rows,    decision to   cell area   SLVT share
                                           placed        band, placed  placed      placed
=========================================  ============  ============  ==========  ==========
C1, no room for the loop rows              -229.4 ps     -219.2 ps     31,085 um2  43.4%
L1, loop rows at 60% in their room         -178.0 ps     -190.7 ps     33,394 um2  51.0%
L2, loop rows at 68% in their room         -481.9 ps     -318.5 ps     31,128 um2  36.8%
=========================================  ============  ============  ==========  ==========

L1 shortened the loop's placed paths by about 50 ps, but the repair spent
7% more area and eight points more SLVT on it, and the rest of the band,
at 77% in what was left of its half, was split between the tables and the
south edge. L2 gave the rest more room and the placement repair gave up
(the sequencer's sum of responses at -582.4 ps). With C2's clock changes,
the L1 room read -117.8 ps after the clock tree, against -93.5 ps without
it, so it was not taken further. The placed figures of these trials move
by 30 to 50 ps with any change upstream, because the placement repair
works against the sequencer's path, which misses by 220 to 580 ps there
and meets after the clock tree.

The loop's logic alone fills most of the period, so no placement closes
it. The plan's look-ahead of three clocks per state update gives the
state rows a second clock, and is the change that the next step reviews.

Run N7
------

Run N7 is ``make handoff`` on 8 threads with the new mode constraints and
a second call of the detailed router where violations are left: the first
call left one short on M6 after 20 rounds (more nets than tracks at 110.8
257.6 um), which extraction refused, and the second call closed it.

=====================================  ==============  ==============
figure                                 N6              N7
=====================================  ==============  ==============
setup rate_a after the clock tree      -80.3 ps        -69.3 ps
setup rate_a routed                    -73.0 ps        -67.1 ps
TNS rate_a routed                      -58.7 ns        -51.5 ns
setup rate_b routed                    +16.7 ps        +34.5 ps
setup rate_a final                     -74.1 ps        -67.2 ps
hold final, rate_a / shift             6.4 ps          5.8 / -5.8 ps
clk_core insertion routed (own check)  394.6 ps        388.3 ps
clk_ctl insertion routed (own check)   475.4 ps        493.2 ps
SLVT share final                       31.3%           20.2% of 259,337 cells
=====================================  ==============  ==============

N7 differs from N6 in its constraints and the router's second call only,
so the gain in setup is within the 30 to 50 ps that the trials above
moved by with any change upstream. clk_ctl depends on which trunk net the
divider is fed from, and came out 18 ps later. The useful-skew stage again
took out its buffers (334), because the clock arrives after about 390 ps.
Shift hold reads -5.8 ps in the flow's final report after the useful-skew
stage. The sign-off run with ``--only crossings,slack,electrical`` on N7
had not finished when this record was written.

What was not run
----------------

No whole sign-off run was made on N7, since it does not look closed. The
own checks on N7's final DEF and SPEF, and the look-ahead's gate (design
review, section Review of the look-ahead of three clocks), were not
finished or run.
