Closing by class at two bands
=============================

This record follows the two-band decision record. Each class that was
worked on has its cause, its fix or the trial that did not help, and the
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
split the net and the crossing was seen. Whether the entry was needed
therefore depended on the buffering of the layout.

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
475.4 ps (limit 450). The clock check takes the latest arrival with the 5%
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
between the divider's inverter and the clk_ctl select, because the tree
builder had taken the select north to the registers that it drives.

Three changes were tried on the clock trees, each on a trial flow from
the N6 netlist, and none helped:

=========================================  ==================  ==================  ===============
trial                                      clk_core            clk_ctl             setup rate_a
=========================================  ==================  ==================  ===============
N6                                         394.6 ps routed     475.4 ps routed     -73.0 ps routed
C1: strong tree buffers only, divider      latency 373.0 to    453.2 ps at CTS     not routed
moved beside the select at the north       397.3 ps at CTS     (N6 435.8 at CTS)
                                           (N6 368.6 to
                                           387.7)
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
itself, in 225.4 ps from the divider, no better than the wire. clk_ctl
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
a second call of the detailed router where violations are left. The first
call left one short on M6 after 20 rounds (more nets than tracks at 110.8
257.6 um), which extraction refused, and the second call closed it.

=======================================  ==============  ==============
figure                                   N6              N7
=======================================  ==============  ==============
setup rate_a after the clock tree        -80.3 ps        -69.3 ps
setup rate_a routed                      -73.0 ps        -67.1 ps
TNS rate_a routed                        -58.7 ns        -51.5 ns
setup rate_b routed                      +16.7 ps        +34.5 ps
setup rate_a final                       -74.1 ps        -67.2 ps
hold final, rate_a / shift               6.4 ps          5.8 / -5.8 ps
clk_core insertion routed (clock check)  394.6 ps        388.3 ps
clk_ctl insertion routed (clock check)   475.4 ps        493.2 ps
SLVT share final                         31.3%           20.2% of 259,337 cells
=======================================  ==============  ==============

N7 differs from N6 in its constraints and the router's second call only,
so the gain in setup is within the 30 to 50 ps that the trials above
moved by with any change upstream. clk_ctl depends on which trunk net the
divider is fed from, and came out 18 ps later. The useful-skew stage again
took out its buffers (334), because the clock arrives after about 390 ps.
Shift hold reads -5.8 ps in the flow's final report after the useful-skew
stage. The sign-off run with ``--only crossings,slack,electrical`` on N7
is in the next section.

Sign-off timing on N7
---------------------

``signoff run --only crossings,slack,electrical`` on N7 passed the
crossings (10 of 10 items) and the electrical limits (19 of 19). Setup
missed in rate_a at SS by 58.3 ps at 2,204 of 56,118 endpoints (-35.5 ns
in all), and hold was met in every mode (5.5 ps). Its endpoint table
splits the misses into about ten groups, and the loop is only part of
them:

=======================================================  =======  =========
from, to (run N7, sign-off timing, rate_a SS)            worst    endpoints
=======================================================  =======  =========
band input terms: digit, old_terms                       -58.3    105
AXI reset port, its synchronizer (max_delay)             -54.6    1
band input terms: old coefficient, old_terms             -50.1    62
decision input terms: oldest_hs, oldest_terms            -49.1    101
decision unit: second_invalid, base                      -49.1    108
band rows: value_copy, output row partial                -47.7    340
sequencer: constant_index, accumulator                   -43.9    12
decisions into the output rows                           -43.1    56
band rows: value, partial (stage 1)                      -41.1    204
decisions into the state rows (stage 2)                  -37.7    57
=======================================================  =======  =========

The input terms and the sequencer are not in the decision loop, and the
decision unit's base misses because one register masks 368 bits.

Changes after N7
----------------

Each change keeps the value of every register in every clock. The
testbench passed 17 of 17 items on each, and the equivalence of the
synthesized netlist with the RTL held.

- The decision unit's mask of the terms of block k-2 is a register of 16
  copies, one for each sample and term, in place of one register behind
  an inverter tree of 69 loads.
- The band input terms count the +1 of the negative top digits once, in
  free bits of the correction word, and keep five words of the older
  place (four 3:2 levels in place of six) and four of the newer (five in
  place of six). The band row joins the fourth word with its correction
  word ahead of its side tree.
- The sequencer registers the decoded term of the next indices, holds the
  lag one-hot for an AND-OR choice of the response, and takes a negated
  term as its complement with a carry-in, so the path into the
  accumulator lost 7 of its 25 cells in the trial netlist.
- The band rows' masks of their decision terms, early_invalid and
  late_invalid, are registers of one copy for each row and term, in place
  of one bit a row that gated 72 term bits and drove up to 98 gate inputs
  (at most 22 now). In N10 the mask into the state rows read -39.8 ps.
- The clk_ctl divider moved beside the AXI block, at the middle of the
  clk_ctl registers, and takes its clock from a trunk of its own, four
  buffers from the clk_core root. Its nets to the clk_ctl select are kept
  from repair, since a hold buffer there added 32 ps to clk_ctl. The clock
  port buffers became BUFx6f and the source gates ICGx2, both SLVT.
- The clock mux handshake into its synchronizers loses its hold check in
  shift, as in the functional modes. scan_en is held high there, so each
  first stage takes its scan input. Timed, it put 14 hold buffers on the
  handshake from clk_b's synchronizer to clk_a's, which then missed its
  one-period bound in rate_b by 29.3 ps in N8.

A fifth change was built and not taken. The band rows took the decision
terms as two words, selected from the four signed sums of each pair of
coefficients, and stage 1 registered six carry-save words in place of
four. It added about 12,000 cells and 3,900 registers, grew the die to
about 223 x 311 um, and moved the miss into stage 2 (partial to value_copy
-62.0 ps in N9).

Clock trees after N7
--------------------

The trials ran from N7's placement through the clock tree and routing, and
the clock check read the routed DEF and SPEF in rate_a.

===========================================  ============  ============  =============
trial                                        clk_core      clk_ctl       setup rate_a
===========================================  ============  ============  =============
N7, divider on a tree net at the centre      388.3 ps      493.2 ps      -67.1 ps
T1, divider by the AXI block on its own      394.2 ps      451.0 ps      -89.3 ps
trunk, divider and sources in SLVT
T2, as T1 with the divider in LVT            393.9 ps      445.7 ps      -78.1 ps
T3, as T1 with the divider's nets kept       389.7 ps      416.7 ps      -73.3 ps
from repair (4 threads)
===========================================  ============  ============  =============

In T1 the hold repair put a buffer of 32 ps between the divider and the
clk_ctl select, since the divider's output is also data for the AXI
block's registers. T3 keeps those nets from repair, and the hold buffers
stand on the other branches. clk_ctl is then inside its limit by 33 ps.

clk_core is not. Its latest registers are gated ones at the far west
corner (band 0's expander chain and live set), and the source changes gave
only about 5 ps. These tree settings were built on N7's placement and
read at the tree, and none helped:

==========================================  ===============================
setting                                     clk_core latency at the tree
==========================================  ===============================
N7's settings                               365.8 to 384.3 ps
-max_skew 60                                380.7 to 400.6 ps
-max_slew 90, also with full NDR            384.8 to 410.4 ps
sink clusters of 32 within 40 um            372.7 to 393.6 ps
T3's sources and trunk                      360.4 to 380.0 ps
T3 with the leaf clock gates in SLVT        354.0 to 383.3 ps (4 threads)
==========================================  ===============================

The tree builder keeps 59 ps back for what routing adds, which takes up
the skew limit of 40 ps, so a useful-skew setting of 40 ps on N8's
placement built the same tree.

Runs N8 to N12
--------------

Each is ``make handoff`` on 8 threads. N8 has the decision base copies,
the pair sums and the clock changes. N9 adds the band input terms, the
sequencer and the shift exception to N8, and was stopped in the
useful-skew stage. N10 has all of these but the pair sums. Its ECO stage
printed nothing for 30 minutes after its fourth setup pass, with eight
threads busy, and was stopped, so N10 has no final database. N11 is N10
with the copies of the band rows' masks. N12 is N11 with the clock mux's
cells held by the clock ports and the routed repair held to four setup
passes a round (section The clock mux in rate_b), and is the layout of
this record.

====================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                                N7           N8           N9           N10          N11          N12
====================================  ===========  ===========  ===========  ===========  ===========  ===========
synthesized cells                     190,248      203,968      203,632      193,681      193,287      193,287
setup rate_a after the clock tree     -69.3 ps     -99.9 ps     -88.3 ps     -42.9 ps     -71.9 ps     -57.6 ps
setup rate_a routed                   -67.1 ps     -75.5 ps     -62.0 ps     -43.7 ps     -64.3 ps     -45.1 ps
TNS rate_a routed                     -51.5 ns     -18.5 ns     -22.6 ns     -11.8 ns     -32.7 ns     -25.6 ns
setup rate_b routed                   +34.5 ps     -29.3 ps     +27.1 ps     +68.3 ps     +42.3 ps     +58.2 ps
setup rate_a after the ECO            -67.1 ps     -75.7 ps     -55.0 ps     stopped      -64.3 ps     -23.2 ps
setup rate_a final                    -67.2 ps     -75.8 ps     not run      not run      -64.3 ps     -24.0 ps
SLVT share, final or routed           20.2%        37.6%        23.9% (r)    18.5% (r)    29.6%        18.3%
clk_core insertion (clock check)      388.3 ps     408.8 ps     not run      395.5 (r)    395.2 ps     416.4 ps
clk_ctl insertion (clock check)       493.2 ps     422.5 ps     not run      418.7 (r)    417.2 ps     451.8 ps
die, um                               216.7x301.9  222.8x310.2  223.1x310.8  218.3x304.0  218.5x304.3  218.5x304.3
====================================  ===========  ===========  ===========  ===========  ===========  ===========

(r) marks a figure of the routed database before the ECO. N10 and N11
differ in one register group of the band rows, yet their routed setup
differs by 20.6 ps, the spread that the trials above showed with any
change upstream. The clock and sequencer changes, the decision base and
the input terms took their groups out of the worst paths in both runs.
N11's routed misses are the state rows' stage 2 (partial to value_copy,
-64.3 ps), the expander's multiply-accumulate (-56.6 ps), the output rows'
stage 1 (-54.5 ps), the decisions into the rows (-54.3 ps) and the state
rows' stage 1 (-49.7 ps), 1,875 endpoints in all. The masks of the band
rows are no longer among them.

``signoff run --only crossings,slack,electrical`` on N11 passed the
crossings (10 of 10 items) and the electrical limits (19 of 19). Setup
misses in rate_a at SS by 55.8 ps at 1,473 of 58,000 endpoints (-22.4 ns
in all, against 2,204 endpoints and -35.5 ns on N7). rate_b meets by 44.0
ps and hold by 4.9 ps at FF. The worst groups are the state rows' stage 2
(partial to value_copy, -55.8 ps), the expander's multiply-accumulate
(-51.7 ps), the decisions into the rows (-49.4 ps), the output rows'
stage 1 (-46.0 ps) and the state rows' stage 1 (-43.1 ps).

The clock mux in rate_b
-----------------------

The clock check on N11's final DEF and SPEF read 395.2 ps for
clk_core and 417.2 ps for clk_ctl in rate_a, but 500.5 and 522.6 ps in
rate_b. The tree builder had taken the clk_a gate and the clock join to
the die's middle and left the clk_b gate at the south edge, so in rate_b
the clk_b gate drove 114 um of wire (51.7 ps in the gate, 38.3 ps of
wire, a slew of 176 ps at the join). The clock mux's cells are now placed
FIRM by the clock ports, as the specification's floorplan has them, once
their larger cells are legalized (run N12).

==============================  ===============  ===============
clock check, rate_a / rate_b    N11, final       N12, routed
==============================  ===============  ===============
clk_core insertion              395.2 / 500.5    416.4 / 454.9
clk_ctl insertion               417.2 / 522.6    451.5 / 490.0
clk_core skew                   31.5 / 31.5      31.8 / 31.8
==============================  ===============  ===============

Held at the edge, the mux no longer places the clk_a gate nearer the
middle than the clk_b gate, so rate_a is about 21 ps later and rate_b
about 46 ps earlier.
rate_b stays about 38 ps behind rate_a, since the clk_b gate waits on the
two buffers of clk_b's own tree, which also clocks the clk_b synchronizer.
clk_ctl misses again, by 1.8 ps in rate_a on the final database (451.8
ps) and by 40.3 ps in rate_b, since its trunk now starts at the edge.
clk_core misses by 36.4 and 74.9 ps.

N12's ECO stage stopped reporting after the repair's fourth setup pass,
as N10's had, and was stopped after 13 minutes. With the repair held to
four passes a round it ended in 209 s and took setup from -45.1 to -23.2
ps in rate_a, the first ECO at two bands that gained setup.

N12's routed misses spread over more groups, none much worse than the
rest: the decision unit's base (partial to base, -45.1 ps), the
coefficient digits into the state rows' stage 1 (-40.8 ps), the
expander's multiply-accumulate (-37.9 ps), the decision input terms
(-37.0 ps) and the state rows' stage 2 (-35.6 ps), 2,013 endpoints in
all. Its place stages were copied from N11's build, whose inputs are the
same.

``signoff run --only crossings,slack,electrical`` on N12 passed the
crossings (10 of 10 items) and the electrical limits, and its setup miss
in rate_a at SS fell to 30.0 ps at 1,385 of 58,000 endpoints (-8.8 ns in
all). rate_b meets by 63.8 ps and hold by 6.7 ps at FF, so the flow's
hold miss at the band rows' partial registers is not seen there.

=========================================================  =======  =========
from, to (run N12, sign-off timing, rate_a SS)             worst    endpoints
=========================================================  =======  =========
AXI reset port, its synchronizer (max_delay)               -30.0    1
decisions into the band output rows                        -22.9    115
band input terms: digit, terms                             -17.9    56
decision input terms: current_hs, current_terms            -16.8    31
decision input terms: older_hs, older_terms                -16.8    50
decision input terms: digit, older_terms                   -15.2    73
=========================================================  =======  =========

The AXI reset path is a port path bounded to one clk_ctl period with the
port's input delay counted from clk_ctl_out. Its hold buffers, which the
input's minimum delay asks for at FF, take most of what is left at SS.

Runs N13 to N15
---------------

N12's sign-off timing and clock check named three causes that lie in the
flow and constraints, not in the design:

- The AXI reset's four hold buffers came from the shift mode. Its
  constraints gave the reset ports an input delay on scan_clk with the hold
  timed, while the functional modes drop that hold. At FF in shift the
  path kept 25.3 ps of hold with the buffers, and at SS in rate_a it
  missed its one-period bound by 30.0 ps. Shift now drops the hold of the
  three reset ports into their synchronizers' first stages and bounds each
  to one scan_clk period, as the functional modes do for their clocks.
- The clock mux's path from the clock edge to the clk_core root took
  156 ps. Placement had put the port buffers and test selects 36 um west of
  the clock ports, so the clock ran there and back to the gates, and the
  test selects, join and output select were LVT (95 ps of the 156).
  cts_prepare.tcl now gathers the eight mux cells beside the clock ports
  and makes the four LVT ones SLVT.
- In rate_b the clk_b gate waited on two buffers of clk_b's own tree.
  cts_finish.tcl now puts each source gate on its test select's output
  once the tree is built.

N13 (commit 0dc77f6) built these from synthesis on 8 threads, and its
netlist and placement report equal N12's. The mux path fell to 106 ps, and
the clock check on the routed DEF and SPEF passed all ten figures in both
rates:

==============================  ===============  ===============
clock check, rate_a / rate_b    N12, final       N13, routed
==============================  ===============  ===============
clk_core insertion              416.4 / 454.9    361.3 / 372.5
clk_ctl insertion               451.8 / 490.3    396.9 / 408.2
clk_core skew                   31.3 / 31.3      28.2 / 28.2
==============================  ===============  ===============

N13's repair after the tree left 40.1% of the cells SLVT (18.5% in N12,
from the same placement). Its second setup round made the worst slack
worse in its first step and changed no cell after it, where N12's had
taken 50,095 cells down. The routed setup read -70.3 ps in rate_a (TNS
-21.1 ns) and its ECO gained nothing, so N13 was stopped in the
useful-skew stage. flow/vt_recover.tcl now follows the repair. It returns
SLVT cells off the clock trees whose setup slack exceeds 120, 80, 50, 30
and 22 ps in turn to LVT, most slack first, down to 26%, and puts back a
swap that leaves its cell under 10 ps. On N13's tree database it took 26,292
cells to LVT (40.1% to 27.2%) in 32 s with the worst slack and TNS
unchanged (-88.8 ps, -35.7 ns).

N14 (commit edaea50) is N13 with the threshold recovery, from the tree
stage on. Sign-off's early run on CI's placement then failed its
constrained check (port_hold), because with the hold dropped in shift the
three reset ports were timed there for setup alone and had no bound.
Commit d479eb9 gives each a set_max_delay of one scan_clk period, and the
early run then passed 5 of 5 checks. N15 is ``make handoff`` at commit
d479eb9 from synthesis. Its final DEF is byte for byte N14's, since the
shift bound asks no repair of the flow.

====================================  ===========  ===========  ===========
figure                                N12          N13          N14 = N15
====================================  ===========  ===========  ===========
setup rate_a after the clock tree     -57.6 ps     -88.8 ps     -88.9 ps
SLVT share after the clock tree       18.5%        40.1%        28.0%
setup rate_a routed                   -45.1 ps     -70.3 ps     -62.2 ps
TNS rate_a routed                     -25.6 ns     -21.1 ns     -21.4 ns
setup rate_b routed                   +58.2 ps     +61.4 ps     +69.4 ps
setup rate_a after the ECO            -23.2 ps     -70.3 ps     -50.9 ps
setup rate_a final                    -24.0 ps     stopped      -51.2 ps
TNS rate_a final                      -16.9 ns     stopped      -18.5 ns
setup rate_b final                    +59.2 ps     stopped      +80.4 ps
hold, flow's final report             -14.9 ps     stopped      -4.9 ps
SLVT share, final                     18.3%        stopped      27.6%
cells, final                          258,024      stopped      247,356
====================================  ===========  ===========  ===========

N14's worst paths after the flow are the decisions into band 1's first
output row (band_decision to g_output[0].u_row.value, -51.2 ps at
value[2]). On the routed database the launching register's clock came at
348.7 ps, behind a decision-unit gate copy of 24 registers (ICGx4DC, 42.8
ps), and the capturing one's at 291.5 ps, 57 ps earlier, behind a gate
copy of the band's. The tree builder bounds skew at 40 ps over all
registers, which leaves such a pair of gated branches free. The
useful-skew stage only delays capturing registers that have room at their
outputs, and these feed the state rows. That pair of branches is the next
cause to take up.

The shift mode's remaining hold exceptions (the clock mux handshake into
its synchronizers) and the new ones of the reset ports are exceptions
inside one clock, which sign-off's early run names as needing the
project's proof. ``check-shift-exceptions`` gives it. It traces each
exception's flops' SE pins to scan_en, held at 1 in shift, through buffers
and an even number of inverters, and evaluates each cell's Liberty
next-state function with SE at 1, where D does not reach the flop. It
passes 7 flops on N12's routed DEF and on CI's routed DEF of commit
edaea50, and fails on its three bad inputs in ``make check-scripts-fail``.

The whole sign-off run on N15
-----------------------------

``signoff run signoff/canastero_dsm.toml --record -j 4`` ran on N15's
layout in the build of commit d479eb9 (``patience = 5``), under
``/usr/bin/time -v``, while a sampler read the machine's used memory every
5 s. The project's checks of clock trees, cell mix, latency and shift
exceptions ran beside it in its first 30 minutes on up to 4 more cores,
and the layout picture was drawn 75 minutes in. Nothing else ran.

It took 3 h 24 min on 4 cores and 10.5 hours of processor time (N6: 3 h
14 min). DRC ended after 100 minutes, routing after 2 h 45 min and the
timing audits of the three modes after 3 h 24 min, the shift mode's last.
The machine's used memory peaked at 31.6 GB of 47 GB, and the largest
single process held 19.1 GB. The verdict is SIGNOFF OPEN, 27 passed, with
slack open on the item that ``signoff/pending`` lists:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  placement    4 of 4 items passed, 228 s
   PASS  grid         7 of 7 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 1391 s
   PASS  crossings    10 of 10 items passed, 1437 s
   PASS  coverage     3 of 3 items passed, 1647 s
   PASS  bench        17 of 17 items passed, 1657 s
   PASS  power        6 of 6 items passed, 2492 s
   PASS  equiv        6 of 6 items passed, 2736 s
   PASS  rtl          6 of 6 items passed, 2846 s
   PASS  electrical   19 of 19 items passed, 3311 s
   PASS  parasitics   3 of 3 items passed, 3311 s
   OPEN  slack        53 of 54 items passed, 3323 s
           fail setup/rate_a/SS: -0.048325 ns (at least 0), u_core.u_decision.band_decision[49]$_DFF_P_
           /QN to u_core.g_band[1].u_band.g_output[0].u_row.value[15]$_DFF_P_/D; 890 of 58000 endpoints miss, by 12.27 ns in all
   PASS  corners      14 of 14 items passed, 3329 s
   PASS  macros       15 of 15 items passed, 3710 s
   PASS  gatesim      22 of 22 items passed, 3801 s
   PASS  ir           2 of 2 items passed, 4015 s
   PASS  drc          3 of 3 items passed, 6023 s
   PASS  mutants      2 of 2 items passed, 6441 s
   PASS  routing      6 of 6 items passed, 9901 s
   PASS  exceptions   3 of 3 items passed, 12217 s
   PASS  clocks       27 of 27 items passed, 12218 s
   PASS  constrained  26 of 26 items passed, 12219 s
   PASS  sdc          32 of 32 items passed, 12221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN canastero_dsm (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup misses in rate_a at SS by 48.3 ps at 890 of 58,000 endpoints (-12.3
ns in all), where N12's sign-off timing read -30.0 ps at 1,385 endpoints
and -8.8 ns. The AXI reset path is gone from the list. The decisions into
the band rows lead:

=========================================================  =======  =========
from, to (run N15, whole sign-off run, rate_a SS)          worst    endpoints
=========================================================  =======  =========
band_decision, band output rows' value                     -48.3    136
state rows' value_copy, output rows' partial               -39.8    102
band_decision, state rows' value_copy                      -37.0    130
state rows' value, state rows' partial                     -35.9    55
band_decision, state rows' value                           -34.5    122
band_decision, state rows' partial                         -33.4    59
expander digit, multiply-accumulate high word              -31.7    49
=========================================================  =======  =========

rate_b meets by 83.3 ps, hold by 6.1 ps at FF in every mode, and the
shift mode meets both. IR drop is 1.06% on VDD and 1.86% on VSS, against
1.09% and 0.89% on N6. The project's checks on the final DEF and SPEF
pass every figure but clk_core's insertion in rate_b (383.4 ps of 380). The
SLVT share is 27.6% (limit 32%), the latency 10 and 4 core clocks, and the
shift exceptions' proof passes on 7 flops. The scan-shift simulation was
not run on N15.

The decisions launch from registers behind the decision unit's gate
copies, clocked up to 57 ps after the band rows' registers that capture
them, so the loop loses the skew between two gated branches on top of its
logic. The useful-skew stage delays capturing registers only,
and these rows feed the next state. Taking the decision unit's branches
earlier, or the rows' later in step with what they feed, is the next
change. clk_core's rate_b insertion misses by 3.4 ps because the
useful-skew stage's latest-arrival bound still allows for rate_b 2.8 ps
behind rate_a, where it is now 11.5 ps behind.

Runs N16 to N18
---------------

N15 left two items in the flow. The useful-skew stage's bound on the
registers' latest clock arrival (``SKEW_LATEST_ARRIVAL``, 366 ps in the
flow's rate_a estimate) allowed for rate_b 2.8 ps behind rate_a, and
rate_b now came 11.5 ps behind, so its buffers took clk_core's rate_b
insertion to 383.4 ps. And the worst paths, the decisions into the band
rows, seemed to lose 57 ps between two gated clock branches.

Reading N15's final database with its SPEF shows that the second item is
not skew. At the worst endpoint the launching register's clock arrives at
348.7 ps late and the capturing register's at 352.2 ps late, because the
useful-skew stage had already delayed the capturing rows. The 57 ps of the
earlier record compared the launch's late arrival with the capture's early
one, which differ by the 5% derates on the branches that the two paths do
not share (21.8 ps after reconvergence pessimism is removed). The data
path itself takes 669 ps of the 678 ps period from the launching clock
pin: 63 ps of clock-to-output, an inverter and a buffer that spread the
decision over the row's terms, six XOR stages of the term, a full adder
and 15 cells of the row's carry and sum, all SLVT. With 20 ps of uncertainty and the derates on top,
it misses by 51 ps. No change of the clock trees closes that.

N16 (commit 389c080) lowers the bound to 357 ps, which allows for the
11.5 ps, the flow's 7 ps estimate and a margin. Only the useful-skew stage
and what follows ran again on N15's ECO database. The stage now kept one
buffer of the 300 it tried, and the clock check on the final DEF and SPEF
passed every figure in both rates. Setup and hold stayed where they were.

N17 (commit a622600) took up rate_b's lag at its cause instead. The
clk_b test select drove its source gate and the root buffer of clk_b's
own tree, 7.5 fF against 2.7 fF at the clk_a select. cts_finish.tcl put
the other loads of each test select behind a small buffer beside it.
From N15's placement, the routed clock check then read clk_core at 361.0
ps in rate_a and 359.0 ps in rate_b, so the lag was gone. But the repair
after the tree ended elsewhere (-85.4 ps, TNS -75.4 ns, against -88.9 ps
and -35.9 ns), and routing read -85.9 ps (TNS -57.1 ns), so N17 was
stopped in its useful-skew stage and not taken.

N18 is ``make final`` from synthesis at commit 13c6b2d, which holds N16's
bound and comment-only changes of the flow, constraints and tool scripts.
Its clock tree DEF and its final DEF equal N16's byte for byte. ``make
views`` at commit f55d41d wrote the hand-off views from it.

====================================  ===========  ===========  ===========
figure                                N15          N17          N16 = N18
====================================  ===========  ===========  ===========
setup rate_a after the clock tree     -88.9 ps     -85.4 ps     -88.9 ps
TNS rate_a after the clock tree       -35.9 ns     -75.4 ns     -35.9 ns
setup rate_a routed                   -62.2 ps     -85.9 ps     -62.2 ps
TNS rate_a routed                     -21.4 ns     -57.1 ns     -21.4 ns
setup rate_a after the ECO            -50.9 ps     -85.6 ps     -50.9 ps
setup rate_a final                    -51.2 ps     stopped      -51.2 ps
TNS rate_a final                      -18.5 ns     stopped      -21.5 ns
setup rate_b final                    +80.4 ps     stopped      +80.5 ps
clk_core insertion, rate_a / rate_b   371.9/383.4  361.0/359.0  361.6/373.1
clk_core skew                         39.5 ps      26.7 ps      29.0 ps
SLVT share, final                     27.6%        stopped      27.6%
logic cells, final                    247,356      stopped      247,115
====================================  ===========  ===========  ===========

N17's clock figures are routed, the others final. The clock check on
N18's final DEF and SPEF equals N16's, since the two layouts are one.
With the flow's ECO and useful-skew stages the setup miss in rate_a stays
at about 51 ps in the flow's final report. The attempts at it on two bands
were the pair sums of N8 and N9 (not taken, larger by 12,000 cells), the
mask copies of N10 and N11, the clock mux and routed repair of N12, the
threshold recovery of N14, and the clock trees of N13, N16 and N17. The
look-ahead of three clocks, which the design review accepted with a gate,
is the change that gives the loop's logic a second clock. It changes the
specification, the model, the testbench and the RTL together, and it was
not made for release 1.0.

The whole sign-off run on N18
-----------------------------

``signoff run signoff/canastero_dsm.toml --record -j 4`` ran on a clean
checkout of commit 7ca718f, whose build was a copy of N18's (every stage
up to date), under ``/usr/bin/time -v``, while a sampler read the
machine's used memory every 5 s. The project's clock, cell mix, latency,
scan-shift, shift-exception, feed-point and view checks ran beside it on
up to 4 more cores, and CI's run on a clean clone of commit c921f7e ran in
its last 35 minutes.

It took 3 h 05 min on 4 cores and 9.7 hours of processor time (N15: 3 h
24 min). The machine's used memory peaked at 38.4 GB of 47 GB with CI's
flow beside it, and the largest single process held 18.2 GB. The verdict
is SIGNOFF OPEN, 28 passed, with slack open on the item that
``signoff/pending`` lists:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  structure    7 of 7 items passed, 172 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 742 s
   PASS  crossings    10 of 10 items passed, 986 s
   PASS  coverage     3 of 3 items passed, 1182 s
   PASS  bench        17 of 17 items passed, 1608 s
   PASS  macros       15 of 15 items passed, 2113 s
   PASS  power        6 of 6 items passed, 2194 s
   PASS  equiv        6 of 6 items passed, 2417 s
   PASS  parasitics   3 of 3 items passed, 2821 s
   PASS  electrical   19 of 19 items passed, 2821 s
   OPEN  slack        53 of 54 items passed, 2833 s
           fail setup/rate_a/SS: -0.048321 ns (at least 0), u_core.u_decision.band_decision[49]$_DFF_P_/QN
           to u_core.g_band[1].u_band.g_output[0].u_row.value[15]$_DFF_P_/D; 1026 of 58000 endpoints miss, by 14.25 ns in all
   PASS  corners      14 of 14 items passed, 2839 s
   PASS  ir           2 of 2 items passed, 3662 s
   PASS  gatesim      22 of 22 items passed, 3830 s
   PASS  rtl          6 of 6 items passed, 3872 s
   PASS  drc          3 of 3 items passed, 5593 s
   PASS  mutants      2 of 2 items passed, 6050 s
   PASS  routing      6 of 6 items passed, 8975 s
   PASS  clocks       27 of 27 items passed, 11089 s
   PASS  exceptions   3 of 3 items passed, 11089 s
   PASS  constrained  26 of 26 items passed, 11090 s
   PASS  sdc          32 of 32 items passed, 11091 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN canastero_dsm (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

=======================================  ==================  ==================
figure                                   N15 whole run       N18 whole run
=======================================  ==================  ==================
setup, rate_a at SS                      -48.3 ps            -48.3 ps
endpoints that miss, in all              890, -12.3 ns       1,026, -14.3 ns
setup, rate_b at SS                      +83.3 ps            +83.3 ps
hold at FF, every mode                   +6.1 ps             +6.1 ps
IR drop, VDD / VSS                       1.06% / 1.86%       1.05% / 1.86%
VDD feed points                          266                 280
power, workload                          167.7 mW            167.3 mW
routed logic cells                       247,356             247,115
=======================================  ==================  ==================

The worst path is the same as N15's, from band_decision[49] into band 1's
first output row. With fewer useful-skew buffers, 136 more endpoints
miss, and the worst slack is unchanged. The views' rebuilt check passes
8 of 8. On the same layout the project's checks pass every figure: the
clock check (clk_core 361.6 / 373.1 ps, clk_ctl 396.9 / 408.4 ps, skew
29.0 ps), SLVT 27.6%, latency 10 and 4, the shift exceptions on 7 flops,
the scan-shift simulation on all 32 chains, 280 feed points per supply,
the consumer top at SS and FF in both modes, and 240 view arcs within
10 ps of flat timing (worst 5.74 ps).

What was not run
----------------

The whole sign-off run on N15 is the first since N6. No whole run was made
on N7 to N14, since none looked closed. The look-ahead's gate (design
review, section Review of the look-ahead of three clocks) was not run. The
project's checks ran on N8's, N11's, N12's and N15's final DEF and SPEF,
on N10's and N13's routed ones and, in CI, on the routed DEF of commit
edaea50. N9 and N14 were not checked apart, since N14's final DEF is
N15's. The scan-shift simulation was not run on N13 to N15, and it passes on N18. The trials of
the clock tree ran on N7's placement and of the useful-skew setting on
N8's, each as said in its table. The flow's final reports on N12 and N15
read hold -14.9 and -4.9 ps at band rows' partial registers, but the
sign-off timing is the figure that counts for hold.
