Run N20, the AXI reset at power-up and the capture arm
======================================================

Two new system simulations found two faults of the AXI slave in the RTL
of run N19, and the project's clock check on N19 had left clk_core's
insertion in rate_b 8.5 ps over its limit. This record gives the failing
lines, the causes and the mends, the changes to the clock tree, and the
layout of the mended RTL (run N20) with the project's checks on it.

Faults and mends
----------------

Both runs are targets of ``tests/sim/sim.mk`` and run in ``make sim`` and
in CI. On the RTL of run N19 (commit f5aa8b9) each failed:

=====================  ========================================================================
run                    failing line on the RTL of run N19
=====================  ========================================================================
sim-powerup-axi        ``FAIL 10.441 ns powerup_axi [powerup_response]: axi_bvalid is x with
                       no transfer made, after power-up; axi_aresetn was sampled low by 2
                       rising edges of clk_ctl_out`` in four states, and ``axi_rvalid is 1``
                       in the same line from a random start (seed 16)
sim-capture-rearm      ``FAIL 5099.960 ns capture_rearm [rearm]: second arm with its write's
                       edge at clearing edge +0: 300 core clocks later CTRL reads 00000005,
                       CAP_COUNT 1, and no capture runs (STATUS 00000001 right after the
                       arm)`` and ``FAIL 10431.733 ns capture_rearm [rearm]: arm with its
                       handshakes at the third edge of an AXI reset: 300 core clocks later
                       CTRL reads 00000005, CAP_COUNT 0, and no capture runs``
=====================  ========================================================================

sim-powerup-axi holds core_rst_n and axi_aresetn low from time zero and
releases axi_aresetn either early, 8 to 16 clk_b periods in, or after the
fourth rising edge of clk_ctl_out once it runs again. It fails when
axi_bvalid or axi_rvalid is high before the master's first transfer. Of
40 random early starts, three failed and the held case passed.
sim-capture-rearm places a second arm from three clk_ctl_out edges before
to three after the edge at which CTRL.CAPTURE_ARM clears, and one more arm
at the third edge of an AXI reset. On the old RTL the arm at the clearing
edge and the arm in the AXI reset locked the capture.

The causes, and the mends of commit b13acb4:

- With axi_aresetn released early, clk_ctl gave the slave two rising
  edges in the core reset and stopped. The synchronizer of axi_aresetn
  had passed the reset on, but no edge applied it, so the slave's state,
  bvalid and rvalid kept their power-up values and a response was
  offered after the restart with no transfer behind it. The slave now
  reports its ports clear to the clk_ctl divider only once an AXI reset
  that its synchronizer passed on has cleared the state, bvalid and
  rvalid, so clk_ctl runs on for those edges. A core reset alone still
  keeps the channels.
- An arm whose write took effect at the clock at which the capture ended
  set CAPTURE_ARM again, while the arm command was gated by the old bit,
  so no capture started and the bit stayed set. Every later arm was then
  ignored until a core reset, and a CTRL write with CAPTURE_ARM at the
  edge at which an AXI reset holds the commands did the same. The bit and
  the command now come from one term, an arm while no capture is armed or
  at the clock at which the armed capture ends, with no reset holding the
  commands, so a set bit always has a capture behind it.

With b13acb4 all 34 runs of sim-powerup-axi pass, and so do 40 random
starts of each case. The responses are low from the third edge that
samples axi_aresetn low. In four states clk_ctl_out now stops at the
ninth core clock of the core reset when the AXI reset must still clear
the channels, against the seventh before. sim-capture-rearm passes at
seeds 1 and 2:

.. code-block:: text

   second arm by its write's edge from the clearing edge: -3 ignored
   -2 ignored -1 ignored +0 new +1 new +2 new +3 new
   arm with its handshakes at the third edge of an AXI reset: after the
   reset CTRL reads 00000001, STATUS 00000001

The sign-off bench's mutant run leaves mutant 109 of the mended RTL
alive, the arm condition ``~capture_arm | ev_capture_done_seen`` stuck
at 1. sim-capture-rearm fails on a copy of the RTL with that mutant:

.. code-block:: text

   FAIL 3839.920 ns capture_rearm [rearm]: second arm with its write's edge at clearing edge -1:
     the arm started a capture, but its write's edge comes before the clearing edge

An arm in the middle of a capture cannot show it, because the capture
buffer ignores an arm while it is busy. The sign-off bench's capture run
now arms a two-entry capture and writes CTRL again so that the write's
edge is the clk_ctl_out edge just before the clearing edge, checks that
this arm is ignored (CAPTURE_BUSY 0, CAP_COUNT 2, CTRL 0x3, one done flag,
both entries from the first arm), and then that a later arm captures
(commit b6dfcbd). ``signoff run --only lock,design,bench,coverage,mutants``
then reads ``109,control,caught,"test=capture,seed=6"``, with 19 of 20
control mutants caught and mutant 99 the one survivor, as on run N19.

The system bench's core reset check expected clk_ctl_out low from the
seventh core clock of a core reset, whatever axi_aresetn did, and failed
on the mended RTL in sim-resets, sim-powerup, sim-powerup-mux and
sim-clock-mux-x:

.. code-block:: text

   clk_ctl_out is 1 after core clock edge 8 of the core reset, expected 0

Commit 1cdbfbb judges clk_ctl_out from the fifteenth core clock
(seventeenth in the first core reset) where axi_aresetn was low at a
rising edge of clk_ctl_out within three clk_ctl periods before the core
reset or in it, and keeps the old expectation otherwise. The four runs
pass again.

The two-state build of the system bench then failed to compile. For a
wait on an element of an associative array at an automatic index,
Verilator 5.046 generated C++ that used an undeclared variable, in four
places:

.. code-block:: text

   Vsystem_tb___024root__0.cpp:82554:21: error: ‘__Vtrigprevexpr_ha48c8c18__0’ was not declared in this scope

Commit eb8f468 reads the logged core clock into a local before each wait,
which ends every wait at the same core clock as before. Then
``make sim-verilator`` passes clock_mux, switch and resets at seeds 1
and 2 again, and ``make sim`` reads ``45 passed, 0 failed``, with
sim-powerup-axi and sim-capture-rearm.

A start in which axi_aresetn rises before any rising edge of clk_ctl_out
lies outside the power-up sequence of the integration notes, and
sim-powerup-axi reports it without judging it. The new runs cover the
power-up and the capture arm at rate A only.

Run N20
-------

N20 is ``make final`` at commit 44e2099 on 8 threads, and ``make views``
on it at commit a0d8f3e, which has the same flow inputs. Its stages up to
placement come from a first run of commit 65b5cd0, whose inputs to them
are the same, and that run's later stages were replaced. The clock tree
differs from N19's in three ways. The SRAM clock buffers are SLVT (commit
65b5cd0). The useful-skew stage bounds the latest arrival at 348 ps
instead of 357 ps, that is 380 ps less the 15.0 ps by which rate_b came
after rate_a in N19 and the 16.5 ps by which N19's final rate_a insertion
came out above the bound, rounded down (same commit). No SRAM clock buffer hangs below a
port branch (commit 44e2099).

The first run of commit 65b5cd0 hung the snapshot SRAM's clock buffer
below the north port branch, whose two LVT buffers the SRAM buffer check
did not see, because it looked only at the leaf's own driver. Its clock
check read:

.. code-block:: text

   check_clock_tree rate_a: PASS insertion clk_core 374.6 ps (limit 380) latest arrival from the
     clock port over 27201 sinks with 10 SRAM clock pins, at u_snapshot.u_ram_a.u_macro/clk,
     mean 314.1 ps; 359.2 ps over the registers alone
   check_clock_tree rate_b: FAIL insertion clk_core 386.3 ps (limit 380) latest arrival from the
     clock port over 27201 sinks with 10 SRAM clock pins, at u_snapshot.u_ram_a.u_macro/clk,
     mean 325.3 ps; 371.0 ps over the registers alone

The snapshot SRAM came 15.4 ps after the latest register in rate_a.
Commit 44e2099 passes by every register whose clock goes up through a
kept buffer, such as a port branch's, when it looks for the SRAM's
nearest register. That first run read -40.8 ps of final setup in rate_a.

N20 against N19, from the flow's reports and the project's checks:

=======================================  ================  ================
figure                                   N19               N20
=======================================  ================  ================
cells at synthesis                       193,859           193,770
setup rate_a placed, ideal clocks        -282.2 ps         -142.4 ps
setup rate_a after the clock tree        -46.4 ps          -61.5 ps
TNS rate_a after the clock tree          -25.1 ns          -59.1 ns
setup rate_a routed                      -51.7 ps          -54.1 ps
TNS rate_a routed                        -15.1 ns          -35.5 ns
hold routed, every mode                  -2.6 ps           -0.9 ps
setup rate_a after the ECO               -14.0 ps          -29.1 ps
buffers kept by the useful-skew stage    59                0
setup rate_a final                       -14.1 ps          -29.2 ps
TNS rate_a final                         -4.4 ns           -24.4 ns
setup rate_b final                       +77.2 ps          +66.4 ps
hold final, flow constraints / shift     -3.4 / +6.6 ps    +2.1 / +6.2 ps
routed logic cells                       250,499           256,513
SLVT share                               22.7%             26.3%
utilization, final                       75.0%             75.7%
clk_core skew                            41.0 ps           29.9 ps
clk_core insertion, rate_a / rate_b      373.5 / 388.5 ps  359.9 / 372.0 ps
=======================================  ================  ================

After the clock tree the SLVT share stood at 29.5% (N19: 22.3%), above
the flow's target of 26.0%, and the threshold recovery moved 9,051 cells
to LVT and 353 back, with the worst slack at -61.5 ps throughout. The
routed repair of the ECO took the worst slack from -54.1 to -29.1 ps. Its
log ends the repair after round 2, which kept -29.146 ps and a total of
-24.65 ns, because round 3 changed nothing.

The useful-skew stage then found 2,807 registers under 10 ps and placed
339 buffers for those with room. Each would have clocked its registers
past the bound of 348 ps (the earliest at 352.5 ps), so the stage took all
339 out again and kept none, and the worst slack stayed at -29.1 ps. In
N19 the stage kept 59 buffers under the bound of 357 ps and also left
the worst slack at -14.1 ps. The final setup miss in rate_a is
therefore that of the ECO, -29.2 ps against N19's -14.1 ps. The worst
endpoints of the final report are the registers of band 1's state rows:

.. code-block:: text

   u_core.g_band[1].u_band.g_state[2].u_row.value_copy[3]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  940.01  969.18  -29.17 (VIOLATED)
   u_core.g_band[1].u_band.g_state[2].u_row.value[13]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  942.61  971.78  -29.16 (VIOLATED)
   u_core.g_band[1].u_band.g_state[3].u_row.value_copy[15]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  944.54  972.24  -27.69 (VIOLATED)
   u_core.g_band[1].u_band.g_state[0].u_row.value[18]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  950.01  977.46  -27.45 (VIOLATED)

The project's checks ran on N20's final DEF and SPEF at commit a0d8f3e.
Every clock figure passes in both rates:

.. code-block:: text

   check_clock_tree rate_b: PASS insertion clk_core 372.0 ps (limit 380) latest arrival from the
     clock port over 27201 sinks with 10 SRAM clock pins, at u_snapshot.u_ram_a.u_macro/clk,
     mean 325.7 ps; 365.3 ps over the registers alone

rate_a reads 359.9 ps (353.1 ps over the registers alone), and rate_b
comes 12.1 ps behind it. clk_core's insertion meets its 380 ps because
the latest register arrives earlier and no SRAM sits on a port branch.
With the bound at 348 ps the useful-skew stage kept none of its buffers,
so no register is clocked later on purpose, and the latest register
arrives at 353.1 ps in rate_a against N19's 371.4 ps. The SRAM clock
buffers, SLVT and hung away from the port branches, put the snapshot
SRAM 6.8 ps after that register, where the first run's snapshot SRAM
came 15.4 ps after it. The row ``clock_tree`` is gone from
``signoff/pending``.

=================================================  ================  ================
clock check                                        N19               N20
=================================================  ================  ================
clk_core skew, registers and SRAMs                 41.0 ps           29.9 ps
clk_core skew, registers alone                     38.4 ps           21.9 ps
clk_ctl insertion, rate_a / rate_b                 386.1 / 401.1 ps  380.1 / 392.3 ps
clk_fab skew, insertion                            4.2 / 256.0 ps    10.0 / 237.6 ps
sample port registers from the clk_core mean       17.7 ps           7.9 ps
serializer port registers from the clk_core mean   4.5 ps            10.4 ps
observation port registers from the clk_fab mean   2.5 ps            5.4 ps
clk_smp_out from its registers' mean               2.0 ps            12.5 ps
clk_ser_out from its registers' mean               0.8 ps            4.2 ps
=================================================  ================  ================

The other checks pass: SLVT 26.3% of 256,513 logic cells with a
utilization of 75.7%, latency 10 and 4 core clocks, 280 feed points for
each supply, the scan shift through all 32 chains with 1,592 bits
checked, and the shift exceptions. ``axi_awready`` now meets hold in the
consumer top (+26.8 ps at FF in rate_b, against -0.06 ps on N19's views).
The consumer top misses hold at FF in both rates at ``obs_in_valid``
(-42.0 ps, against -59.5 ps on N19's views, and it now meets at SS) and,
new on N20's views, at five ``obs_in_data`` pins:

.. code-block:: text

   check_handoff_consumer: rate_a FF: pin obs_in_data[437] misses its budget, setup 381.0 ps, hold -0.9 ps
   check_handoff_consumer: rate_a FF: pin obs_in_valid misses its register path, setup 972.0 ps, hold -42.0 ps
   check_handoff_consumer: FAIL 12 pins miss, in 32 s
   listed figures: FAIL rate_a FF obs_in_data[437] hold -0.9 ps is not listed in the row handoff_consumer

The integration notes, section Known issues, give the causes of both.
The first ``make checks`` stopped there, since ``signoff/pending`` did
not yet list the ``obs_in_data`` misses. Commit 5643682 lists each miss
with its figure, and the consumer, route and arc checks then ran again:
the consumer check passes on the listed misses, the router reaches all 14
block pins with no open and no violation, and the 240 arcs of the views
lie within 10 ps of flat timing (worst 2.46 ps).

The whole sign-off run on N20
-----------------------------

``signoff run signoff/canastero_dsm.toml --record -j 4`` ran on a clean
checkout of commit 7db3388, whose build was a copy of N20's (every stage
up to date), under ``/usr/bin/time -v``, with CI's runs on clean clones
of commits 8e1c6ad, 257ce33 and 08d140e beside it. It took
3 h 56 min on 4 cores and 11.6 hours of processor time (N19:
3 h 30 min), and its largest process held 17.2 GB. The verdict is
SIGNOFF OPEN, 28 passed, with slack open on the one item that
``signoff/pending`` lists:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 6 s
   PASS  design       14 of 14 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  structure    7 of 7 items passed, 212 s
   PASS  grid         7 of 7 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 989 s
   PASS  bench        17 of 17 items passed, 1878 s
   PASS  coverage     3 of 3 items passed, 1885 s
   PASS  crossings    10 of 10 items passed, 2576 s
   PASS  equiv        6 of 6 items passed, 2652 s
   PASS  macros       15 of 15 items passed, 2775 s
   PASS  rtl          6 of 6 items passed, 2815 s
   PASS  power        6 of 6 items passed, 3379 s
   PASS  electrical   19 of 19 items passed, 3640 s
   PASS  parasitics   3 of 3 items passed, 3646 s
   OPEN  slack        53 of 54 items passed, 3657 s
           fail setup/rate_a/SS: -0.025657 ns (at least 0), u_core.u_decision.band_decision[40]$_DFF_P_/QN
           to u_core.g_band[1].u_band.g_state[2].u_row.value_copy[3]$_DFF_P_/D; 1520 of 58005 endpoints miss, by 14.03 ns in all
   PASS  corners      14 of 14 items passed, 3665 s
   PASS  ir           2 of 2 items passed, 4685 s
   PASS  gatesim      22 of 22 items passed, 4954 s
   PASS  drc          3 of 3 items passed, 6559 s
   PASS  mutants      2 of 2 items passed, 6977 s
   PASS  routing      6 of 6 items passed, 11163 s
   PASS  exceptions   3 of 3 items passed, 14167 s
   PASS  constrained  26 of 26 items passed, 14168 s
   PASS  clocks       27 of 27 items passed, 14168 s
   PASS  sdc          32 of 32 items passed, 14170 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN canastero_dsm (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

=======================================  ======================  ======================
figure                                   N19 whole run           N20 whole run
=======================================  ======================  ======================
setup, rate_a at SS                      -10.5 ps                -25.7 ps
endpoints that miss, in all              305, -0.73 ns           1,520, -14.03 ns
setup, rate_b at SS                      +108.0 ps               +106.0 ps
hold at FF, every mode                   +6.1 ps                 +6.2 ps
setup / hold in shift                    +4,520.3 / +6.1 ps      +4,484.8 / +6.2 ps
IR drop, VDD / VSS                       1.60% / 2.42%           1.04% / 1.19%
power, workload                          166.4 mW                167.8 mW
mutants, all / control                   30 of 30 / 18 of 20     30 of 30 / 19 of 20
wire length                              1,748 mm                1,756 mm
=======================================  ======================  ======================

The worst path runs from ``u_core.u_decision.band_decision[40]`` into
band 1's state row 2, with 616 ps of logic from the launching clock pin
against N19's 594 ps. Its launching register's clock arrives at 353.9 ps
late and its capturing register's at 288.8 ps early, on two gated
branches, and 21.1 ps of that comes back as reconvergence pessimism. The
sign-off slack follows the flow's final -29.2 ps, 3.5 ps better.

The mutant check caught mutant 109 of the new arm term with the
capture run's new check, and left mutant 99 as the one survivor, as on
N19. Coverage read 99.112% of lines and 98.288% of branches.

What was not run
----------------

The new power-up and capture runs cover rate A only. sim-powerup-axi
reports, without judging it, a start in which axi_aresetn rises before
any rising edge of clk_ctl_out, which lies outside the power-up sequence;
none of its 114 starts gave one. The sign-off bench tests the capture arm
one clk_ctl_out edge before the clearing edge only; the system
simulation covers the others. The system simulations' two new runs do
not run in the two-state build.
