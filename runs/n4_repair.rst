Timing repair and the saturation monitor (run N4)
==================================================

Run N3 routed at -247.6 ps in rate_a and -116.0 ps in rate_b, and its
sign-off run read -232.1 and -100.5 ps at SS (run record "Second whole
sign-off run (run N3)").
This record gives what the flow's logs and reports showed, the changes that
followed, and each run's figures. All runs below start from the same
floorplan and stage scripts as N3. The experiment runs (E1, A to C, S1)
ran on four threads, and N4 and its ECO trials on the flow's eight.

What the logs showed
--------------------

- The timing repair after the clock tree (``flow/cts_finish.tcl``) read
  its worst path as ``scan_en`` to ``u_clock_reset.u_clock_mux.u_sync_b.
  stage1/SE`` at -362.3 ps. The flow's constraints leave ``scan_en`` free
  so that the scan inputs get hold repair, and so they also timed its setup
  to the 17,871 scan enables against clk_core, a path that no mode of
  sign-off has (all three hold ``scan_en`` constant). The repair took the
  clock as out of reach for it, took fewer steps and gave back 4.1% of the
  area.
- Both repairs stopped with room to spare (about 13,000 um2 free), because
  the repair priced 1% of the period at 1.2% of the area. The tool's own
  messages are quoted under tools/.
- A routed path of N3 (``u_decision.older_hs[45]`` to
  ``g_sample[2].u_input.older_terms[45]``, -247.7 ps) spent 84 ps in the
  launch flop, 78 ps in two repair buffers behind it, and about 450 ps in
  five full adders, FAx1 in LVT and RVT at 53 to 132 ps each. Its clocks
  differed by 29 ps after the reconvergence credit.
- The placed and routed reports' worst group was the saturation monitor:
  ``u_axi.cfg_ylimit[1]`` to ``u_core.u_monitor.hold[1]``, 26 levels
  (placed -146.5 ps on N3).

Changes
-------

1. ``constraints/flow.sdc`` cuts setup from ``scan_en`` with
   ``set_false_path -setup``, and its hold stays timed (commit 5a694f3).
2. ``tools/repair_settings.tcl`` raises the repair's area price to 15 and
   its effort to high ahead of the repairs at placement and after the clock
   tree (commits 5c15dd1 and 3a88072).
3. ``tools/routed_repair.tcl`` repairs the routed timing in the ECO stage,
   in three rounds on extracted metal, each routed and timed again and
   undone if it gains nothing.
4. In the RTL after the freeze (commit bf142b3) the saturation monitor
   registers YLIMIT and its negative beside its compares. A YLIMIT write
   takes effect one core clock later (specification, Saturation monitor).
   Bench 16 of 16, system simulations 30 passed, coverage 3 of 3 and
   mutants 2 of 2 passed on that RTL.

Figures
-------

Worst setup slack in rate_a and rate_b at SS (ps) and rate_a's total
negative slack (ns), from each stage's report (``build/flow/reports``).

=====  ==============================  ================  ================  ================  ===========  ============
run    change                          placed a / b      tree a / b        routed a / b      routed TNS   routed util.
=====  ==============================  ================  ================  ================  ===========  ============
N3     (before)                        -146.5 / -14.9    -269.8 / -138.1   -247.6 / -116.0   -309.9       66.9%
E1     1                               -150.2 / -18.6    -137.2 / -5.6     -147.3 / -15.7    -166.4       66.9%
A      1, 2 at normal effort           -164.7 / -33.1    -117.1 / +14.5    -93.9 / +37.7     -72.4        67.5%
B      1, 2                            -167.5 / -35.8    -101.2 / +30.4    -92.5 / +39.1     -45.1        72.3%
C      1, 2 at a price of 30           -148.3 / -16.7    -119.1 / +12.5    -92.0 / +39.6     -41.6        72.6%
N4     1 to 4                          -103.6 / +28.0    -35.4 / +72.9     -33.0 / +80.3     -3.1         75.0%
=====  ==============================  ================  ================  ================  ===========  ============

C was not kept, because its price of 30 gained 0.5 ps over B for 33.5%
SLVT cells, above the 32% that the cell mix allows. S1, synthesis with a
5% derate on paths between registers in its layout estimate, gave 122,594
cells and placed at -184.4 ps, worse than B's -167.5 ps on the same
settings, so it was stopped at placement and not kept.

Run N4 is ``make handoff`` at commit bf142b3 on eight threads. Synthesis
gives 120,713 cells, so the floorplan's core at 62% is 178.848 x 250.560
um and the die 183.168 x 254.880 um, against 183.816 x 255.690 for N3. The
ECO's three rounds took rate_a from -33.0 to -19.0, -17.1 and -11.2 ps
(TNS -3.8 to -0.22 ns) and hold from 0.2 to 5.7 ps on extracted metal. The
final layout reads rate_a -11.2 ps, rate_b +93.5 ps and hold 7.5 ps in
every mode, with 164,787 cells at 75.5% of the core, 23.3% of them SLVT,
and 0 router violations. The clock tree step took 821 s and the ECO
1,621 s.

``signoff run --only slack`` on N4's final database took 22 minutes and
read setup -7.6 ps in rate_a at SS at 17 of 36,935 endpoints, -50.5 ps in
all. The worst path, ``u_core.u_decision.band_decision[20]`` to
``g_band[0].u_band.g_output[1].u_row.value[12]``, is a path of the
four-clock decision loop. rate_b, shift, hold and the TT and FF corners
pass.

Worst groups of N4 after routing, before the ECO (rate_a, SS, extracted):

==========================  =========  ==================
group                       worst ps   failing endpoints
==========================  =========  ==================
band state and output rows  -33.0      213
sequencer constant sum      -24.3      20
decision input terms        -23.6      103
band input terms            -22.2      36
decision base               -16.1      88
band expander               -11.1      4
saturation monitor          met        0
==========================  =========  ==================

ECO trials on N4's routed database
----------------------------------

The same ECO with more rounds allowed made the same three rounds and
undid a fourth for too little gain, so it ended at the same -11.2 ps and
was not kept.

``make checks`` with N4's final DEF and the hand-off SPEF passed the
clock trees 10 of 10 in rate_a and rate_b (clk_core skew 23.5 ps,
insertion 355.9 and 358.7 ps, clk_ctl insertion 379.6 and 382.4 ps, port
registers within 11.0 ps of their mean, forwarded clocks within 11.7 ps),
with SLVT 23.3% of 164,787 cells, a latency of 10 and 4 core clocks, and
32 of 32 scan chains shifting.
