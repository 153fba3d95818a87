Release 1.0 results
===================

This record repeats on the released RTL and testbenches the runs of the
record "Checks at two bands" that the release reports: the rate switch,
the clock mux and reset simulations, the negative runs and the latency
check. It adds the testbench's latency at the ports at each rate and the
scan-shift simulation of run N15, which had not been run on runs N13 to
N15. Every simulation and check ran on commit b243201, which is commit
853476a with two report lines added to the benches and no check changed.
The RTL is that of commit ab43339. Every run passed, and nothing in the
design was changed.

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

The reset runs apply core_rst_n, axi_aresetn and fab_rst_n alone and all
three together, 22 offsets each, with the loop running, observation words
on the bus and an AXI transfer open. core_rst_n is held 26.042 ns (32
clk_b periods) and fab_rst_n 4 clk_fab periods and 10 ps. An AXI read is
presented in the first clk_ctl cycle of a core or AXI reset wherever no
read is still open, 42 times in 66 trials, and none is taken before the
reset acts. An AXI read is made in the first cycle after each core and AXI
reset ends. After a core reset every register reads its reset value, and
after an AXI reset the control registers keep theirs. The power-up runs
hold all three resets together at minimum length, from four states, from a
random clock mux and from 16 random starts of the whole block.

The bench source shows these cases as made in part only:

* No reset alone starts from a random state. The random start is taken at
  time zero, so it precedes only the power-up reset, in which all three
  resets fall together.
* The kind of transfer changes with the offset (offset modulo 3), so each
  kind meets a reset only at every third core clock of its span. The
  coefficient read and the snapshot read take 18 core clocks and the
  coefficient write 10, of which the write sees offsets 2, 5 and 8. Over
  the three kinds every offset from 0 to 21 is made once.
* axi_aresetn is released after the fifth rising edge of clk_ctl_out from
  its fall, so it lasts between 4 and 5 clk_ctl periods and never exactly
  the minimum of 4.
* "Together" means all three resets. No pair of them is applied alone.
* The observation word in the first clk_fab cycle after fab_rst_n is
  valid in about three of four trials, because the bench draws each word's
  valid at random.
* No sample block is offered in or right after a core reset, since the
  bench stops its source with the reset. At the sample port the bench
  checks that smp_ready stays low, and the first access after a core
  reset is an AXI read.

What was not run
----------------

Nothing failed. The two-state system simulations (``make sim-verilator``),
gate simulation, coverage and mutants, the model checks and the pole
radius study were not run. The scan check ran on N15's final netlist
(``6_final.v``), not on the hand-off netlist that is its default input.
