Useful skew on the routed database (run N5)
============================================

Run N4 ended its ECO at -11.2 ps in rate_a (flow timing, SS, extracted
metal), and the sign-off run on it read -7.6 ps on 17 endpoints (run
record "Third and fourth whole sign-off runs (runs N4 and N5)"). The ECO's
repair had made its three rounds, and further rounds gained nothing (run
record "Timing repair and the saturation monitor (run N4)"). This record gives
what the routed database showed, the stage that followed and run N5.

What the routed database showed
-------------------------------

A report of the failing paths and a register-by-register reading of N4's
ECO database (flow constraints, SS, extracted metal) showed these:

- Every failing path lost 17 to 43 ps to the difference of its launch and
  capture clocks, most of it the 5% derate on the parts of the tree that
  the two registers do not share. Logic took 370 to 530 ps of the 678 ps.
- The registers at the ends of the worst paths had room on both sides.
  The band's output rows (``g_output[1].u_row.value[10..15]``, -11.1 to
  -5.7 ps) had 38 to 111 ps of setup slack on their outgoing paths and
  116 to 133 ps of hold slack at their D pins, and the sequencer's
  ``constant_chain`` and ``accumulator`` registers (-9.1 to -0.6 ps) had
  333 to 477 ps and 50 to 73 ps.
- The band's state rows (``g_state[0].u_row.value_copy[7]``, -3.1 ps, and
  neighbours) had only 4 to 25 ps on their outgoing paths, because they
  lie inside the decision loop on both sides, and skew cannot help them.

The stage
---------

``make skew`` (``flow/skew.tcl``, now the stage that ``make final``
finishes) reads the ECO's database and:

1. takes each register whose setup slack is under 10 ps
   (``SKEW_SETUP_BELOW``) and whose outgoing setup slack and hold slack at
   D both exceed 30 ps (``SKEW_ROOM``);
2. gives each clock net's group of them one ``BUFx4f`` of its own, beside
   the registers;
3. times the clock at each group on estimated wires and makes a group's
   buffer larger (``BUFx6f``, then ``BUFx12f``), or takes it out, where
   its registers' clock would arrive after 366 ps
   (``SKEW_LATEST_ARRIVAL``), so that clk_core's insertion stays within
   its 380 ps limit;
4. repairs hold in the flow constraints and in shift, legalizes the new
   cells around those that stand, routes the changed nets, extracts and
   repairs what still misses on the extracted metal
   (``tools/routed_repair.tcl``).

Trials on N4's ECO database, each followed by the final stage's report of
every mode:

=======================================  ==========  ===========  ========  ==================================
bound on the clock                       buffers     rate_a ps    rate_b    clk_core insertion (clock check)
=======================================  ==========  ===========  ========  ==================================
none (``SKEW_ROOM`` 40, below 2 ps)      35          -13.8 [#]_   -         not checked
none                                     116         +3.8         +79.7     377.6 / 380.4 ps (rate_b fails)
arrival before the buffers, 345 ps       107         -3.3 [#]_    -         not checked
arrival before the buffers, 350 ps       115         +3.8         +79.7     377.4 / 380.2 ps (rate_b fails)
arrival after the buffers, 366 ps        113         +3.8         +79.7     373.1 / 375.9 ps
=======================================  ==========  ===========  ========  ==================================

.. [#] read on the stage's database on extracted metal, not by the final
   stage.
.. [#] the stage's own figure, since its final report was not read before
   the next trial replaced the build.

The first trial split only the registers under 2 ps with 40 ps of room. It
left ``value[12]`` (38.4 ps of room) on a clock net that had lost seven
loads and so now came earlier, and the worst path went from -11.1 to
-13.8 ps while TNS fell from -219 to -34 ps. Splitting every register
under 10 ps with 30 ps of room moved the neighbours with it. The routed
skew nets arrived about 7 ps after the estimate of step 3 (376.8 against
369.8 ps for the group on ``clknet_0_..._copy_46_clock``), so the bound
sits 14 ps under the limit: 7 ps for the estimate, 2.8 ps for rate_b's
longer clock path and a margin.

Run N5
------

Run N5 is ``make handoff`` at commit 44b8721 on eight threads. Synthesis,
floorplan, placement, clock tree and routing are bit for bit N4's (the
ECO's database compares equal), since their inputs did not change. The
ECO's first report line now reads the extracted metal (-33.0 ps, hold
0.2 ps) in place of N4's reading without wires.

- The skew stage found 386 registers under 10 ps and placed 113 buffers
  (9 made larger, 3 taken out), with 70 registers left without room. It
  read -11.1 ps before, -9.1 ps routed and +5.4 ps after its repair, with
  hold 8.3 ps and 0 router violations.
- The final stage's report (extracted, SS and FF) reads rate_a +3.8 ps,
  rate_b +79.7 ps and shift +4,476.6 ps, with hold 8.3 ps in every mode
  and 165,158 cells at 75.6% of the core, 23.3% of them SLVT.
- The project's checks on the final DEF and the hand-off SPEF pass the
  clock trees 10 of 10 in rate_a and rate_b (clk_core skew 40.7 ps,
  insertion 373.1 and 375.9 ps, clk_ctl 379.6 and 382.4 ps, port registers
  within 11.4 ps of their mean, forwarded clocks within 11.7 ps), with
  SLVT 23.3% of 165,158 cells and a latency of 10 and 4 core clocks.

The placed figures are N4's, rate_a -103.6 ps and rate_b +28.0 ps with
ideal clocks before the tree. The repair after the tree took rate_a to
-35.4 ps, routing left -33.0 ps, and the ECO and this stage took it to
+3.8 ps.
