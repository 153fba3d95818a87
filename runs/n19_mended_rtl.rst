Run N19, the mended RTL
=======================

Four new system simulations found four faults of the released RTL, and
reading the slack and clock guards found two gaps in them. This record
gives the failing lines, the causes and the mends, the layout of the
mended RTL (run N19), the project's checks on it and the whole sign-off
run on it.

Faults and mends
----------------

Each new run is a target of ``tests/sim/sim.mk`` and runs in ``make sim``
and in CI. On the RTL of release 1.0 (commit f8ed4f2) each failed, seed 1:

=====================  ========================================================================
run                    failing line on the released RTL
=====================  ========================================================================
sim-switch-restart     ``[slot] ... last restart at K-0: snapshot rate 0 plan 3 bits 0+:
                       a870359a, model 00000000`` and ``[model] word 4301: ser_data 1010,
                       model 1001``
sim-stop-event         ``SAT_COUNT reads 301, but 302 blocks on ser_data carried events``, and
                       ``IRQ_STATUS.SATURATION reads 0`` with the full-scale block last
sim-core-reset-axi     ``[reset_response] ... 1 writes ... got no response within 400 ns``,
                       ``[response_held] bvalid fell 2.700 ns after core_rst_n fell, without
                       a handshake``, ``[reset_edge] smp_ready is 1 at rising edge 4 of
                       clk_core after core_rst_n fell``
sim-torn-word          ``table word 4e3f351300000000, expected the old fe7a624e877b930c``
=====================  ========================================================================

The causes, and the mends of commit 760b277:

- A saturation restart due at block K-2, K-1 or K of a rate switch was
  dropped, because the sequencer took the monitor's restart only while
  the loop ran, and the loop drains from the edge after block K. It now
  takes it in the drain too, for a block that the loop accepted.
- At a stop the block pipes were cleared at the edge at which the packer
  takes the last block, so that block never reached the monitor. Its bit
  now reaches the monitor's stage.
- A core reset cleared the AXI slave's channels, so a transfer taken at
  the reset's edge got no response and a waiting response was withdrawn,
  and ``smp_ready`` and the AXI readies were high at the edge at which
  the reset cleared the logic behind them. ``smp_ready`` now falls a core
  clock before the reset acts. The slave lowers its readies at the first
  clk_ctl edge of the reset, clears its registers at the second, which
  clk_ctl now gives before it stops, and keeps its channels, so every
  transfer whose handshakes completed is answered.
- During a core reset the slave's table request stayed up while clk_ctl
  stopped, and the band wrote the half-1 word over a cleared half 0 in
  every core clock. The band now issues no register access in a reset,
  and the slave drops the request and keeps half 0 until its registers
  clear.

The benches' core reset checks and AXI master models were brought to the
new outcome, which the interface specification gives clock by clock. On
the merged tree (commit 2e67b57) ``signoff run --only lock,design,bench``
read ``PASS bench 17 of 17 items passed``. The old RTL fails the four new
runs and also the updated ``reset_ports`` and ``lost_response`` checks.

The two-state run of the system bench, ``make sim-verilator``, then
failed at power-up:

.. code-block:: text

   FAIL 3.513 ns clock_mux [reset_ports]: clk_ctl_out is 0 after core clock edge 3 of the core reset, expected 1

The bench marked the first core reset's free edges with an X, which
Verilator turns into a fixed random bit, so it judged edges that the
specification leaves free from a random start. A flag now marks the
judged edges. A core reset that fell in the same time step as a clk_core
edge was also taken one edge early in two states, so the bench now keeps
the fall 2 ps off those edges. At commit e14ed98 ``make sim-verilator``
gives SIM PASS for clock_mux, switch and resets at seeds 1 and 2, and
``make sim`` reads ``43 passed, 0 failed`` (every positive run SIM PASS,
32 negative runs each on its own check, with the new
``sim-fail-first-ctl``).

Guards
------

The row ``canastero_dsm:slack`` covered the whole slack check, so a hold
miss or a rate_b setup miss would have left ``make signoff`` open and CI
green. It is now keyed ``canastero_dsm:slack:setup/rate_a/SS``. The
routed check passed any miss of the stage on the key ``routed_slack``. It
now passes only the misses that the row opens with, each down to its
figure. The clock check left out the SRAM clock pins. It now counts them
among clk_core's sinks in skew and insertion, and a miss passes only
where the row ``clock_tree`` lists that figure, down to its value.

Run N19
-------

N19 is ``make final`` from synthesis at commit 760b277 on 8 threads, and
``make views`` on it. Commit ae6a545 has the same flow inputs and the
views. The synthesis netlist changed with the RTL (193,859 cells against
193,287), and placement timed worse with ideal clocks (-282.2 ps against
-131.9 ps, with the sequencer's history-sum chain and the decision paths
leading). Repair after the tree left it better than N18, and the routed
repair converged two rounds earlier at a smaller miss.

=======================================  ================  ================
figure                                   N18               N19
=======================================  ================  ================
setup rate_a after the clock tree        -88.9 ps          -46.4 ps
TNS rate_a after the clock tree          -35.9 ns          -25.1 ns
setup rate_a routed                      -62.2 ps          -51.7 ps
TNS rate_a routed                        -21.4 ns          -15.1 ns
hold routed                              -4.9 ps           -2.6 ps
setup rate_a after the ECO               -50.9 ps          -14.0 ps
setup rate_a final                       -51.2 ps          -14.1 ps
TNS rate_a final                         -21.5 ns          -4.4 ns
setup rate_b final                       +80.5 ps          +77.2 ps
routed logic cells                       247,115           250,499
SLVT share                               27.6%             22.7%
utilization, final                       74.6%             75.0%
=======================================  ================  ================

The ECO's log ends its routed repair after round 2 (``Round 2 kept:
setup slack -14.031``), since round 3 changed nothing. The worst
endpoints of the final report are the registers of band 1's first state
row.

The project's checks ran on N19's final DEF and SPEF at commit ae6a545.
clk_core's skew is 41.0 ps with the ten SRAM clock pins (38.4 ps over the
registers alone), and every clock figure passes but one:

.. code-block:: text

   check_clock_tree rate_b: FAIL insertion clk_core 388.5 ps (limit 380) latest arrival from the
     clock port over 27201 sinks with 10 SRAM clock pins, at u_snapshot.u_ram_a.u_macro/clk,
     mean 333.5 ps; 386.4 ps over the registers alone

rate_a reads 373.5 ps. The useful-skew stage bounds the latest arrival in
the flow's rate_a estimate at 357 ps, with room for rate_b 11.5 ps behind
rate_a as in N15, and in N19 rate_b comes 15.0 ps behind. The SRAM clock
buffers are LVT and put the SRAM pins about 2 ps after the latest
registers. On N18's final database, the same buffers as SLVT gave 362.5
and 374.0 ps in the timer. Neither change was made, because the whole
sign-off run on N19 was already under way. The miss stands in
``signoff/pending``.

The other checks pass: SLVT 22.7%, latency 10 and 4, and 280 feed points
for each supply.

The whole sign-off run on N19
-----------------------------

``signoff run signoff/canastero_dsm.toml --record -j 4`` ran on a clean
checkout of commit ae6a545, whose build was a copy of N19's (every stage
up to date), under ``/usr/bin/time -v``, with the project's checks and
CI's run on a clean clone of commit 0bd4f8d beside it. It took 3 h 30 min on 4 cores
and 10.6 hours of processor time (N18: 3 h 05 min). The largest process
held 18.9 GB, and the machine's used memory peaked at 44.1 GB of 47 GB
with CI's flow and the checks beside it. The shift mode's audit of the
port paths ran for about 70 minutes on one thread, and the clocks,
exceptions, constrained and sdc checks reported right after it. The verdict is SIGNOFF OPEN,
28 passed, with slack open on the one item that ``signoff/pending``
lists:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  structure    7 of 7 items passed, 214 s
   PASS  placement    4 of 4 items passed, 380 s
   PASS  grid         7 of 7 items passed, 499 s
   PASS  crossings    10 of 10 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 1341 s
   PASS  bench        17 of 17 items passed, 1456 s
   PASS  coverage     3 of 3 items passed, 2399 s
   PASS  equiv        6 of 6 items passed, 2548 s
   PASS  macros       15 of 15 items passed, 2574 s
   PASS  electrical   19 of 19 items passed, 3299 s
   PASS  parasitics   3 of 3 items passed, 3304 s
   PASS  rtl          6 of 6 items passed, 3307 s
   OPEN  slack        53 of 54 items passed, 3314 s
           fail setup/rate_a/SS: -0.010531 ns (at least 0), u_core.u_decision.band_decision[29]$_DFF_P_/QN
           to u_core.g_band[0].u_band.g_output[3].u_row.value[12]$_DFF_P_/D; 305 of 58004 endpoints miss, by 0.7334 ns in all
   PASS  corners      14 of 14 items passed, 3321 s
   PASS  power        6 of 6 items passed, 3531 s
   PASS  gatesim      22 of 22 items passed, 3723 s
   PASS  ir           2 of 2 items passed, 4286 s
   PASS  drc          3 of 3 items passed, 5844 s
   PASS  mutants      2 of 2 items passed, 6262 s
   PASS  routing      6 of 6 items passed, 9962 s
   PASS  exceptions   3 of 3 items passed, 12577 s
   PASS  clocks       27 of 27 items passed, 12578 s
   PASS  constrained  26 of 26 items passed, 12579 s
   PASS  sdc          32 of 32 items passed, 12580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN canastero_dsm (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

=======================================  ==================  ==================
figure                                   N18 whole run       N19 whole run
=======================================  ==================  ==================
setup, rate_a at SS                      -48.3 ps            -10.5 ps
endpoints that miss, in all              1,026, -14.3 ns     305, -0.73 ns
setup, rate_b at SS                      +83.3 ps            +108.0 ps
hold at FF, every mode                   +6.1 ps             +6.1 ps
IR drop, VDD / VSS                       1.05% / 1.86%       1.60% / 2.42%
power, workload                          167.3 mW            166.4 mW
=======================================  ==================  ==================

The worst path runs from ``u_core.u_decision.band_decision[29]`` into
band 0's output row 3, with 594 ps of logic from the launching clock pin
against N18's 669 ps. Its launching register's clock arrives at 355.1 ps
late and its capturing register's at 288.6 ps early, on two gated
branches, and 20.4 ps of that comes back as reconvergence pessimism.

Mutants
-------

The whole sign-off run's mutant check passed with two survivors in the
control logic:

.. code-block:: text

   note: survivor 99 (control): rtl/coef_sequencer.sv:296: 'set_state == SET_IDLE' stuck at 1, in the logic of u_core.u_sequencer.switch_active
   note: survivor 101 (control): rtl/axi_csr.sv:457: 'state == MEMORY' stuck at 1 in 'state == MEMORY && core_reset_seen', in the logic of u_axi.axi_rdata

The resets run of the sign-off bench now holds a register read's data
waiting across a core reset (commit 8f2bf6d). On a copy of the RTL with
mutant 101 it fails with ``a waiting read response changed before it was
taken: rvalid 1 rdata 00000000``. Mutant 99 changes the design only where
a switch preparation is requested while the loop runs, no ramp is busy
and the set machine is not idle. A start's set is idle again in the clock
in which the request can first rise, a ramp ends only after its last
step has swapped, and no set request lands during a switch, so no input
reaches that state. A probe on all 11 bench runs and on SWITCH writes 1
to 300 clk_ctl cycles after RUN never saw the condition. ``signoff run
--only lock,design,bench,coverage,mutants`` on the new bench read
``PASS mutants`` with 30 of 30 caught overall, 19 of 20 in control logic,
and 99 as the one survivor; coverage read 99.111% of lines and 98.282% of
branches.

What was not run
----------------

The new runs for the core reset run at rate A only, the torn-word run
with the loop idle on band 0, and none of them covers a core reset whose
fall is too close to an edge to be synchronized at once. With YLIMIT 0
held through a switch, the RTL counts the blocks that start no new
restart across the switch, where the reference model starts that count
afresh after the resume, so the switch-restart run raises YLIMIT before
block K.
