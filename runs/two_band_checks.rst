Checks at two bands
===================

The block is built at NUM_BANDS 2 from commit 73dc49b on. This record
repeats at that size the checks that no sign-off run makes: the model and
its vectors, the system simulations, the latency check and the pole radius
study. Every run was made on commit 050bf56, which is 73dc49b with the
model vectors in ``tests/cases`` generated again at two bands. That commit
changes no RTL, testbench or simulation file, so the simulations and the
latency check see the design of 73dc49b. The system testbench already
instantiates the block with two bands. Every run passed, and nothing in
the design was changed.

What was run
------------

You repeat the runs from the repository root with the commands below, one
at a time. The simulations ran in four states on the simulator with two
threads, and the pole radius study on three worker processes instead of
the default eight, which changes its run time and not its figures.

==================  =================================================================  ==========================================================
run                 command                                                            result line
==================  =================================================================  ==========================================================
model and vectors   ``make ci-model``                                                  ``8 passed, 0 failed``, ``PASS``, ``6 passed, 0 failed``
clock mux           ``make sim-clock-mux SIM_OUT=build/sim``                           ``SIM PASS clock_mux seed N``, seeds 1 to 4
clock mux, X        ``make sim-clock-mux-x SIM_OUT=build/sim``                         ``SIM PASS clock_mux seed N``, seeds 1 and 2
rate switch         ``make sim-switch SIM_OUT=build/sim``                              ``SIM PASS switch seed N``, seeds 1 and 2
resets              ``make sim-resets SIM_OUT=build/sim``                              ``SIM PASS resets seed N``, seeds 1 and 2
power-up            ``make sim-powerup SIM_OUT=build/sim``                             ``SIM PASS powerup seed 1``
power-up, mux       ``make sim-powerup-mux SIM_OUT=build/sim``                         ``SIM PASS powerup seed N``, seeds 1 and 2
power-up, random    ``make sim-powerup-random SIM_OUT=build/sim``                      ``SIM PASS powerup seed N``, seeds 1 to 16
negative runs       ``make sim-negative SIM_OUT=build/sim``                            23 of 23 ``negative run failed on check ... as it must``
latency             ``make check-latency``                                             ``check_latency: PASS`` for both bounds
pole radius         ``python3 model/study_pole_radius.py --workers 3``                 ``PASS``
==================  =================================================================  ==========================================================

The model vectors now hold two bands in every case, both enabled. Both
bands retune in the retune case, both hold the unstable word in the clamp
case, the overload burst covers both carriers in the limit case, and every
snapshot slot of the switch case holds the state of both bands.

Figures
-------

The one-band column repeats the README's table of targets, which was
measured at NUM_BANDS 1, and the pole radius record (Pole radius and chain
difference).

=================================================  ================  ====================  ================================
figure                                             limit             one band              two bands (this run)
=================================================  ================  ====================  ================================
narrowest clk_core high and low phase              339 ps            339 ps                339 ps and 339 ps, every run
core clocks to valid output after a switch         64                35                    30 cold, 35 resumed
entries that restore from their slot               every valid one   not recorded          4 of 4 in each seed
latency, sample to output                          14 core clocks    10                    10
latency, decision loop                             4 core clocks     4                     4
largest pole radius of ``M``, rate A               below 1           0.999074 (pos. 0)     0.999074 (pos. 0)
largest pole radius of ``M``, rate B               below 1           0.999090 (pos. 232)   0.999090 (pos. 232)
=================================================  ================  ====================  ================================

The switch figure is counted from the last valid word at the old rate, as
the specification counts it (section Rate switch). Each seed of
``sim-switch`` checks the output of six switches under the workload, from
random memory contents. The first entry at rate B starts cold, because its
slot is not valid. The next three entries (A, B, A) restore from their
slots, and the slot that each of the first three switches saved equals the
model's. After 20 core resets inside a switch every slot is invalid again,
so A to B starts cold and B to A restores from the slot that this switch
saved. In each seed 28,908 output words equal the model. From the SWITCH
write to valid output, the first A to B switch of seed 1 takes 701 ns in
the log. All of it but the last 30 core clocks passes while the loop still
runs at rate A and the standby sets are expanded.

.. code-block:: text

   switch: 6 switches with output checked, longest gap 35 core clocks, 28908 words equal the model; narrowest clk_core high 339 ps, low 339 ps
   clock_mux: 220 resets inside or after switches; narrowest clk_core high phase 339 ps, low phase 339 ps, clk_ctl_out phase 678 ps, longest pause 2.099 ns
   resets: 7806 words equal the model, 32927 observation words checked
   resets: 42 reads presented in the first cycle of a core or AXI reset, 0 of them taken before the reset acted
   check_latency: PASS sample to output 10 core clocks, registers from smp_data to ser_data counted with the accepting and output registers (limit 14)
   check_latency: PASS decision loop 4 core clocks, registers from a decision through the band outputs back to a decision (limit 4)

The clock mux runs place 220 to 224 core resets inside or after switches,
at 84 to 86 offsets 0.203 ns apart in each direction, from random register
contents (four seeds) and in four states with only the clock mux random
(two seeds). The reset runs apply core_rst_n, axi_aresetn and fab_rst_n
alone and all together, each at its minimum length and at 22 offsets. The
power-up runs hold every reset at its minimum length. One starts in four
states, two start with only the clock mux random and 16 start with the
whole block random. The latency check elaborated the RTL with its default
of two bands and found 160 band output bits, all of them on the loop.

The pole radius study runs one band a configuration, so the band count
does not enter it. All 512 configurations pass, with no saturation event,
a smallest radius of 0.998997 (A) and 0.998998 (B), and a largest chain
difference of 1,456.6 LSB (A, position 12) and 1,732.6 LSB (B, position
255), the same figures as before.

What was not run
----------------

Nothing failed. The two-state simulations (``make sim-verilator``), gate
simulation and the pole radius study's failing input (R2 = 0x4000) were
not run. No loop of two bands was run for 10^6 blocks, because the pole
radius study covers one band at a time.
