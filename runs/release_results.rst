Release 1.0 results
===================

This record repeats on the released RTL and testbenches the runs of the
record "Checks at two bands" that the release reports: the rate switch,
the clock mux and reset simulations, the negative runs and the latency
check. It adds the testbench's latency at the ports at each rate and the
scan-shift simulation of run N15, which had not been run on runs N13 to
N15. Every simulation and check ran on commit b243201, which is commit
853476a with two report lines added to the benches and no check changed.
The RTL is that of commit ab43339. Every run on that commit passed, and
nothing in the design was changed. The reset runs were then extended to
make every case that the release asks for, and the extended reset run
fails on a torn coefficient write (section Resets).

The two report lines are these. The testbench now ends each run with the
number of checked words at each rate and the shortest and longest delay
from the accepting edge to the serializer port (commit fc74583). The
system simulations' note at the first valid word after a switch now also
gives the time from the clk_ctl_out edge that took the SWITCH write to the
core clock edge that gave the word (commit b243201).

What was run
------------

You repeat the runs from the repository root with the commands below, one
at a time. The system simulations ran in four states on the simulator
with two threads. ``RUN15`` stands for the flow folder of run N15 (``make
handoff`` at commit d479eb9). The times are wall-clock times, taken while
a place-and-route run used the same machine.

================  =================================================================  ========================================================  =====
run               command                                                            result line                                               time
================  =================================================================  ========================================================  =====
rate switch       ``make sim-switch SIM_OUT=build/sim``                              ``SIM PASS switch seed N``, seeds 1 and 2                 3 s
clock mux         ``make sim-clock-mux SIM_OUT=build/sim``                           ``SIM PASS clock_mux seed N``, seeds 1 to 4               8 s
clock mux, X      ``make sim-clock-mux-x SIM_OUT=build/sim``                         ``SIM PASS clock_mux seed N``, seeds 1 and 2              5 s
negative runs     ``make sim-negative SIM_OUT=build/sim``                            23 of 23 ``negative run failed on check ... as it must``  23 s
latency           ``make check-latency``                                             ``check_latency: PASS`` for both bounds                   15 s
testbench         ``signoff run signoff/canastero_dsm.toml --only bench --out DIR``  ``PASS bench``, 17 of 17 items passed                     110 s
resets            ``make sim-resets SIM_OUT=build/sim``                              ``SIM PASS resets seed N``, seeds 1 and 2                 3 s
power-up          ``make sim-powerup SIM_OUT=build/sim``                             ``SIM PASS powerup seed 1``                               1 s
power-up, mux     ``make sim-powerup-mux SIM_OUT=build/sim``                         ``SIM PASS powerup seed N``, seeds 1 and 2                2 s
power-up, random  ``make sim-powerup-random SIM_OUT=build/sim``                      ``SIM PASS powerup seed N``, seeds 1 to 16                11 s
scan shift        ``make check-scan-shift``, with ``SCAN_NETLIST`` set to            ``check_scan_shift: PASS 32 of 32 chains shift``          693 s
                  ``RUN15/orfs/results/asap7/canastero_dsm/base/6_final.v`` and
                  ``SCAN_CHAINS`` to ``RUN15/scan_chains.txt``
================  =================================================================  ========================================================  =====

The testbench's eleven runs were also made in four states on the
simulator, with the same plusargs, and printed the same latency lines.
Section Resets gives the reset, power-up and negative runs again as they
ran after the extension.

Results
-------

The column of commit 050bf56 repeats the record "Checks at two bands",
which ran on the same RTL.

=================================================  ==================  ==========================  ======================================
figure                                             limit               commit 050bf56              commit b243201 (this run)
=================================================  ==================  ==========================  ======================================
narrowest clk_core high phase                      339 ps              339 ps                      339 ps in every run
narrowest clk_core low phase                       339 ps              339 ps                      339 ps in every run
core clocks from the last valid word at the old    64                  30 cold, 35 resumed         30 cold, 35 resumed
rate to valid output
time from the SWITCH write to the first valid      none                701 ns (from the log,       A to B 698.2 to 702.3 ns,
word                                                                   first A to B of seed 1)     B to A 834.8 to 835.3 ns
entries with a valid slot that restore from it     every one           4 of 4 in each seed         4 of 4 in each seed
latency, sample to output (registers)              14 core clocks      10                          10
latency, decision loop                             4 core clocks       4                           4
latency at the ports, rate A                       14 core clocks      not printed                 38,856 words, each 9 clocks after its
                                                                                                   accepting edge (10 with that edge)
latency at the ports, rate B                       14 core clocks      not printed                 10,544 words, each 9 clocks after its
                                                                                                   accepting edge (10 with that edge)
negative runs that fail on their own check         every one           23 of 23                    23 of 23
scan chains that shift                             32 of 32            not run on N13 to N15       32 of 32 (run N15)
=================================================  ==================  ==========================  ======================================

The specification counts the switch from the last valid word at the old
rate (section Rate switch). From the SWITCH write, most of the time passes
while the loop still runs at the old rate and the coefficient units expand
the target rate's sets. In the reset trials of the same runs smp_ready
falls about 670 ns after a switch from A starts. Both times fit a
preparation of about 990 core clocks at the old rate, which takes about
135 ns longer on clk_b, so a switch from B to A is the slower one.

Each seed of ``sim-switch`` starts from random register and memory
contents and makes six switches with output checked against the model:

#. A to B, the first entry at rate B, starts cold. Its slot was never
   saved, so its valid bit is clear, and the slot holds nonzero random
   data that the loop must not restore.
#. B to A resumes from the rate A slot that the first switch saved.
#. A to B resumes from the rate B slot that the second switch saved.
#. B to A resumes again.
#. After 20 core resets, each 0 to 19 core clocks into a save, every valid
   bit is clear (SLOT_VALID reads 0), so A to B starts cold again.
#. B to A resumes from the slot that the fifth switch saved.

The two cold entries are the two whose slot is not valid, and a cold
start is right there (the specification, section Snapshot slot). The
model restores or starts cold by the same valid bits, so an entry that
started cold where it should resume would fail on the output words. The
snapshots saved by the first three switches equal the model's. Two writes
of SWITCH to the running rate, idle and running, do nothing and set
STATUS.SAME_RATE. Each seed checks 28,908 output words.

.. code-block:: text

   [1946.868 ns] switch: loop restarts at rate B, cold
   [1955.006 ns] switch: valid output again 30 core clocks after the last word at the old rate, 698.167 ns after the SWITCH write was taken
   [3397.075 ns] switch: loop restarts at rate A, resumed from the slot
   [3403.857 ns] switch: valid output again 35 core clocks after the last word at the old rate, 835.314 ns after the SWITCH write was taken
   [36843.064 ns] switch: 6 switches with output checked, longest gap 35 core clocks, 28908 words equal the model; narrowest clk_core high 339 ps, low 339 ps
   [77751.018 ns] clock_mux: 220 resets inside or after switches; narrowest clk_core high phase 339 ps, low phase 339 ps, clk_ctl_out phase 678 ps, longest pause 2.099 ns
   [47817.889 ns] resets: 42 reads presented in the first cycle of a core or AXI reset, 0 of them taken before the reset acted
   [15280.526 ns] switch: latency after the accepting edge: rate A 8065 words, 9 to 9 core clocks, rate B 10279 words, 9 to 9 core clocks
   check_latency: PASS sample to output 10 core clocks, registers from smp_data to ser_data counted with the accepting and output registers (limit 14)
   check_latency: PASS decision loop 4 core clocks, registers from a decision through the band outputs back to a decision (limit 4)
   check_scan_shift: PASS 32 of 32 chains shift, 1594 bits checked

The clock mux runs place 220 to 224 core resets inside or after switches
at minimum length, 84 to 86 offsets 0.203 ns apart in each direction,
eight at rate B from settled and 44 with the loop running, from random
register contents (four seeds) and in four states with only the clock mux
random (two seeds). The testbench checks every output word at 9 core
clocks after its accepting edge and fails any other delay. At rate A
that is 6.10 ns and at rate B 7.32 ns. The words at rate B come from the
stalls, retune, switch and meet runs.

The scan check read 32 chains of 890 or 891 flops, 28,486 flops in all,
and 7 lockup latches, each of which drives only the next scan input. It
shifted 939 cycles of a random pattern through the final netlist with the
kit's cell models, and each chain gave 49 or 50 bits out, all correct.

Resets
------

On commit b243201 the reset runs applied core_rst_n, axi_aresetn and
fab_rst_n alone and all three together, 22 offsets each, with the loop
running, observation words on the bus and an AXI transfer open, and the
power-up runs held all three resets together. Commits 06aceed, 99fb2bb
and 3a879e5 extend the bench so that each case that the release asks for
is made in full, with the RTL unchanged, and the runs below ran on commit
62d1b7c, which only renames a variable of the bench. The table compares
the two.

==================================  ==================================  ==========================================
case                                commit b243201                      commit 62d1b7c
==================================  ==================================  ==========================================
resets from a random start          all three together at power-up,     each reset alone and each pair at
                                    16 starts                           power-up, 8 starts each, then the other
                                                                        resets; all three, 16 starts
sets of resets in mid-traffic       each alone and all three            each alone, each pair and all three
transfer and offset                 one kind an offset (offset          every kind at every offset from 0 to 21,
                                    modulo 3), offsets 0 to 21          462 trials a seed, a check that each was
                                                                        made
core_rst_n length                   26.042 ns (32 clk_b periods)        26.042 ns, checked
axi_aresetn length                  after the fifth clk_ctl_out edge,   exactly 4 periods of running clk_ctl,
                                    4 to 5 periods                      checked: 5.425 ns alone, 30.5 to 32.5 ns
                                                                        with a core reset, which stops clk_ctl
fab_rst_n length                    4 periods and 10 ps (4.079 ns)      4.069 ns (4 periods), checked
AXI outputs in an AXI reset         transfers taken                     also every ready and valid output low
                                                                        from the fourth edge that samples the
                                                                        reset low to the fourth that samples it
                                                                        high
observation word after fab_rst_n    valid in about 3 of 4 trials        every word from the fall to edge R+4
                                                                        valid, the first that must pass checked,
                                                                        265 a seed
sample block across a core reset    none, the source stops              offered from the last two core clocks of
                                                                        every core reset and held, refused while
                                                                        the loop is in reset or idle, then the
                                                                        first block taken, 265 a seed
negative runs                       23                                  30
time of ``make sim-resets``         1.5 s a seed                        3 to 4 s a seed
result of ``make sim-resets``       pass                                8 memory checks fail a seed
==================================  ==================================  ==========================================

The offsets count core clocks from the clk_ctl_out edge that takes the
transfer's address. The reads' response comes 14 core clocks after it and
the write's 8, so 36 of each set's 66 trials fall inside the transfer and
the others after its response. Each reset falls 20 to 330 ps after a core
clock edge and at least 20 ps from a clk_fab edge, so that the bench
counts the same edges as the synchronizers. axi_aresetn is held for
four rising edges of clk_ctl_out and released at the phase of the period
in which it fell, which is exactly four periods while clk_ctl runs. The
specification counts it only while clk_ctl runs, so with a core reset it
lasts longer. R is the last clk_fab edge before fab_rst_n rises, and the
word presented at edge R+3 is the first that the interface specification
lets pass.

The checks of commit b243201 all stay. An AXI read is presented in the
first clk_ctl cycle of every core or AXI reset in which no read is still
open, 252 times in 462 trials, and none is taken before the reset acts.
An AXI read is made in the first cycle after each reset ends. After a core
reset every register reads its reset value, and after an AXI reset the
control registers keep theirs.

For the random start the simulator draws every register and memory of the
block at time zero. The option ``+first_resets`` (core, axi, fab,
core_axi, core_fab or axi_fab) applies only that set at power-up, with the
other resets high, and checks what the set must clear. A core reset must
quiet the sample, serializer and AXI ports, stop clk_ctl_out and refuse
the sample block offered at its end, an AXI reset must lower the ready and
valid outputs, and an observation reset must quiet the bus and then pass
its first word. After a set with core_rst_n or axi_aresetn an ID read
waits in the first clk_ctl cycle.
The other resets then follow, every register must read its reset value,
and the loop runs against the model. clk_ctl starts irregularly from a
random state, so an AXI reset alone at power-up is held to its four
clk_ctl_out edges only, which took 6.8 to 9.3 ns.

You repeat the extended runs with the commands below. ``make sim-resets``
stops at the first seed that fails, so seed 2 ran with ``SIM_SEEDS=2``.
Since the bench now drives observation words from time zero and offers a
sample block at the end of every core reset that it holds at minimum
length, the other system simulations were run again too. The testbench
was not changed, and one of its runs was made as a check of the reference
model package, which both benches compile.

==================  ========================================================  ===============================================  ======
run                 command                                                   result line                                      time
==================  ========================================================  ===============================================  ======
resets              ``make sim-resets SIM_OUT=build/sim``                     ``SIM FAIL resets seed N: 8 errors``, seeds 1    3 to 4
                                                                              and 2                                            s a seed
power-up, random    ``make sim-powerup-random SIM_OUT=build/sim``             ``SIM PASS powerup seed N``, 64 runs             42 s
negative runs       ``make sim-negative SIM_OUT=build/sim``                   30 of 30 ``negative run failed on check ...      27 s
                                                                              as it must``
other simulations   ``make sim-powerup``, ``sim-powerup-mux``,                ``SIM PASS``, every seed                         21 s
                    ``sim-clock-mux``, ``sim-clock-mux-x``, ``sim-switch``
testbench           its run ``+test=obs +seed=9`` in four states on the       ``BENCH PASS``                                   1 s
                    simulator
==================  ========================================================  ===============================================  ======

.. code-block:: text

   [3456.076 ns] resets: core_rst_n at the minimum length, 22 offsets of each transfer
   FAIL 43689.868 ns resets [memory]: core_rst_n 0 core clocks into a coefficient write: table word 67aea1cf00000000, neither the old 2e44e715a059e9a3 nor the new 67aea1cf5c94d4ee
   FAIL 44587.765 ns resets [memory]: core_rst_n 1 core clocks into a coefficient write: table word f34357aa00000000, neither the old 15687891a87a2f32 nor the new f34357aa55f3d33f
   [264342.650 ns] resets: 265 core resets, each with a block offered in its last cycle and after it, refused until the loop ran and then taken first; 265 observation resets, each passing its first word
   [264342.650 ns] resets: axi_aresetn held 5.425 to 31.196 ns
   [264342.650 ns] resets: core_rst_n held 26.042 to 26.042 ns
   [264342.650 ns] resets: fab_rst_n held 4.069 to 4.069 ns
   [264342.650 ns] resets: 462 trials, 252 of them with the transfer's response still to come when the reset fell
   [264342.650 ns] resets: 252 reads presented in the first cycle of a core or AXI reset, 0 of them taken before the reset acted
   SIM FAIL resets seed 1: 8 errors

Each new check was seen to fail once, in the negative runs below, which
``make sim-negative`` now lists with the 23 before them.

========================  ================================================  ===================
negative run              fault                                             check that fails
========================  ================================================  ===================
sim-fail-first-reset      axi_aresetn left out of an AXI-alone power-up     ``axi_reset_ports``
                          from a random start
sim-fail-sweep            one planned trial skipped                         ``sweep``
sim-fail-reset-length     axi_aresetn held one clk_ctl period too long      ``reset_length``
sim-fail-axi-reset-ports  an AXI reset counted by the bench but left off    ``axi_reset_ports``
                          the port
sim-fail-pair             fab_rst_n left out of its pair with core_rst_n    ``obs``
sim-fail-obs-first        the word at edge R+3 presented invalid            ``obs_first``
sim-fail-reset-sample     smp_ready expected low while the loop starts      ``reset_sample``
========================  ================================================  ===================

Torn coefficient write
~~~~~~~~~~~~~~~~~~~~~~

A core reset that falls in the core clock in which the slave takes the
address of a coefficient write's second half, or in the next one, leaves
the table word with the new high half and a low half of zero. The bench
reads the word back after the reset and accepts only the old word or the
new one, since the interface specification makes each access atomic on the
memory word (section Contention). The check fails at offsets 0 and 1 in
each of the four sets that hold core_rst_n, in both seeds, and from offset
2 on every word reads back new. The bench of commit b243201 never made
these two offsets, and it fails the same way when its write trials are
moved onto them.

A probe of the table's write enables in one such trial showed the word
written once whole, then again in each of 39 core clocks of the reset with
its low half zero. The core reset clears the holding register of the low
half about four core clocks after core_rst_n falls. The slave's table request stays high,
because the slave lowers it only at the clk_ctl edge after the one at
which it sees the reset, and clk_ctl stops between the two. The band's
reset clears its pending and acknowledge flags but does not block the
register port's access to the table, so the band writes the new high half
with the cleared holding register in every core clock while the reset
lasts. The fix belongs in the RTL, which is frozen, and was not made. The
failing check stays in the reset run as a miss.

What the reset runs still leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A reset meets a random state only at power-up. The state is drawn at
  time zero, so there no transfer is open and the loop is not running,
  and every mid-traffic trial starts from the state that the traffic left.
  The bench cannot draw a new random state inside the block during a run
  without reaching into it.
* Every mid-traffic trial runs at rate A. At rate B, where clk_ctl's
  period is 1.628 ns, only core_rst_n is applied, by the clock mux runs.
* At power-up no AXI read is presented in the first cycle of the reset.
  The mid-traffic trials present one in every core or AXI reset in which
  no read is open.

What was not run
----------------

The extended reset run fails on the torn coefficient write, and nothing
else failed. The two-state system simulations (``make sim-verilator``),
gate simulation, coverage and mutants, the model checks and the pole
radius study were not run. Verilator only read the extended bench, without
errors. The scan check ran on N15's final netlist
(``6_final.v``), not on the hand-off netlist that is its default input.
