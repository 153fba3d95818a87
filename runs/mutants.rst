Mutant survivors
================

These runs check the testbench of the two-band block (NUM_BANDS 2, the
RTL top's default since commit 73dc49b). Each is

.. code-block:: text

   signoff run signoff/canastero_dsm.toml --only lock,design,bench,coverage,mutants -j 5 --out DIR

from a worktree at the commit named, with a fresh ``DIR``. The lock was not
compared (no locked copy was laid beside the checkout).

Cause and fix
-------------

On commit 73dc49b the extremes run failed on a bench error, so coverage
and mutants could not run. With two tones the beat of the rising source
passed its last peak too rarely, and the run found 3 of its 4 limit edges.
The run now searches the edges on one tone at band 0's carrier (commit
498f7de), and both bands still run.

On commit 498f7de the bench passed, and seven mutants survived. Four of
them got a test derived from the specification:

* 23 and 7. The monitor compares ``|Y|`` with YLIMIT on both signs, and
  only the input terms are rounded, once per sample (the specification,
  sections Saturation monitor and Block form). The extremes run now takes,
  in each lane, the highest peak of each sign and the two peaks whose input
  sum lies closest below and at a rounding step, searched over 48 phases
  of the tone. It sets YLIMIT one below and at a peak's ``|Y|``, and for a
  rounding edge on the side where one LSB of the sum would show.
* 25. In shift mode scan_clk also clocks the clock mux's synchronizers (the
  specification, section Clock mux). The observation run now switches the
  idle loop to rate B in shift mode, and the switch must end on scan_clk.
* 91. A SWITCH write during a switch is ignored, and RUN cleared during a
  switch stops the loop after it (the interface specification, section
  Contention). The new meet run clears RUN during a switch and writes
  SWITCH in each of six clk_ctl cycles after the loop restarts. The write
  in the cycle in which the switch ends starts a second switch while the
  loop stops, and that switch must end.

The same commits also retune the last band, write its CARRIER during a
switch, move the overload to its carrier and clamp each band alone, so
that the retune, switch and saturation runs act on both bands.

On commit ab43339 the check passed again with three survivors. Mutants
92 and 99 are 92 and 101 below, under the numbers of the new draw.
Mutant 97 below is not in that draw, since commits 738df5e and 6988c04
rewrote the sequencer's index step, and its argument is kept for the
earlier RTL. Mutant 22 is new, because commit e8a167f changed the decision
base, and it got a test:

* 22. ``rtl/decision_base.sv:125``, ``force_value`` stuck at 0 in the
  register of one pattern of sample 3's base. While a resumed loop replays
  blocks ``K-4`` to ``K``, every base is forced to the sign of the saved
  decision, and the select picks sample 3's pattern with the replayed
  decisions of samples 0 to 2. The mutant replays -1 for sample 3 of a
  saved block whose word has +1 there and that pattern before it. That
  decision enters ``x_b(K+1)``, ``z_b(K+1)`` and the Y of the first
  blocks after the resume (the specification, sections Block form and
  Snapshot slot), so ``ser_data`` leaves the model. The switch run resumed
  twice, and its ten replayed blocks did not hold that word. The run now
  switches between the rates until the histories of resumed loops have
  held all 16 decision words, in at most 32 round trips, and fails if
  they have not. It then compares the saved rate A slot with the model.
  With seed 8 it took 5 round trips and 12 resumes.

The new check was seen to fail on a scratch copy of the RTL, outside the
repository, with the force stuck at 0 in each one of the eight patterns of
sample 3 and in all of them at once. The run stopped on
``ser_data`` against the model in each case. Patterns 0, 5, 6 and 7 first
failed in the new round trips, patterns 1 to 4 already in the two earlier
resumes.

Three mutants have no test. Two change nothing at the ports, and one
changes them only from power-up states that no run of the check starts
from. The arguments follow.

Mutant 92
~~~~~~~~~

Change: ``rtl/axi_csr.sv:445``, the term ``awready_reg | wready_reg |
arready_reg | bvalid_reg`` stuck at 0 in ``ports_clear``, which keeps only
``rvalid_reg`` and ``irq``.

#. ``ports_clear`` drives only the clk_ctl divider, whose first branch
   holds it low when ``reset_age[1] & ports_clear``.
#. The two designs differ only in a clock in which ``reset_age[1]`` is 1,
   ``rvalid_reg`` and ``irq`` are 0, and one of the other four handshake
   outputs is 1.
#. ``reset_age[1]`` is 1 only if the synchronized core reset was active two
   clocks earlier.
#. When a core reset starts after the slave has left reset, the reset was
   inactive for at least 16 clocks, so ``reset_age[1:0]`` is 00. In the
   first reset clock the divider is cleared, in the second it rises, and
   that clk_ctl edge sees ``core_rst`` high and clears every handshake
   output and ``irq``. ``reset_age[1]`` first reads 1 in the clock after
   that edge.
#. While ``reset_age[1]`` is 1 and for 16 clocks after, the hold counter
   keeps ``core_rst`` high, so the slave stays in reset and its outputs
   stay 0.
#. Every run of the mutants check starts every register at one. Then
   ``rvalid_reg`` and ``irq`` are 1 and both designs hold ``ports_clear``
   low until the first rising edge of clk_ctl, at which ``axi_hold`` (1)
   clears the four other outputs. From there steps 4 and 5 hold.
#. So from that start no input sequence makes the ports differ. From a
   power-up state with ``rvalid_reg`` and ``irq`` at 0, a ready at 1 and
   the reset synchronizer and ``reset_age`` already active, the mutant
   stops clk_ctl before the slave's reset edge and leaves the ready high
   during the core reset, which the specification forbids (section
   Resets). A testbench cannot set the power-up state, so the mutant
   stays a survivor.

Mutant 97
~~~~~~~~~

Change: ``rtl/coef_sequencer.sv:475``, bit 4 of ``constant_index``
inverted in the branch that the condition ``rst || (loop_state ==
LOOP_IDLE && set_state == SET_READY) || stop_now`` selects, where the
original holds the register.

#. ``constant_index`` is loaded with 0 in the last clock of SET_SUM and
   counts up in SET_TERMS. The mutant also flips bit 4 in each clock in
   which that condition holds.
#. It is read through ``term`` and ``term_last`` and in the condition of
   ``ramp_prepared``. Every register that these reach, other than the
   accumulator, changes only while ``set_state`` is SET_TERMS: the
   constant chain (its clock gate), ``term_index``, ``constant_index``
   itself and ``ramp_prepared``.
#. The accumulator loads in every clock, but its value is used only when
   ``term_index`` is not 0, that is after a SET_TERMS clock has loaded it.
#. SET_TERMS is entered only from SET_SUM, in a clock that loads
   ``constant_index`` and ``term_index`` with 0. If the condition holds in
   that clock, the state goes to SET_IDLE instead.
#. A SET_TERMS clock in which the condition holds uses the current value,
   which both designs share, and leaves SET_TERMS. The flipped bit is
   loaded with 0 again before the next SET_TERMS.
#. So in every SET_TERMS clock ``constant_index`` is equal in both designs,
   and the thresholds, offsets and every output are equal.

Mutant 101
~~~~~~~~~~

Change: ``rtl/coef_sequencer.sv:290``, ``set_state == SET_IDLE`` stuck at 1
in the condition that sets ``switch_active``.

#. The designs differ only in a clock with ``loop_state == LOOP_RUN``,
   ``stop_now`` low, ``switch_prep_req`` high, ``switch_active``,
   ``switch_prep_done`` and ``ramp_busy`` low and ``set_state`` not
   SET_IDLE.
#. ``set_state`` leaves SET_IDLE only on ``set_request``: for a start in
   LOOP_IDLE, for a switch preparation in LOOP_RUN, or for a ramp step at
   a period action.
#. A start's set is READY when LOOP_LOAD moves to LOOP_BEGIN with
   ``swap_full``, which returns it to SET_IDLE by the first LOOP_RUN
   clock. If RUN has been cleared, the loop returns to LOOP_IDLE and the
   set is reset.
#. A switch preparation's set is requested in the clock that sets
   ``switch_active``, and returns to SET_IDLE at LOOP_REPLAY, before
   ``switch_active`` falls.
#. A ramp step's set is requested with ``step_bands[b]``, which sets
   ``ramping[b]`` in the same clock. ``ramping[b]`` is cleared only by
   ``ramp_end[b]`` at a later period action, or by a reset, LOOP_IDLE or
   ``stop_now``, which also reset the set. ``ramp_end[b]`` needs the live
   coefficients at the target, so the step's swap, which comes at a
   ``period_end`` that also returns the set to SET_IDLE, eight clocks
   before the period action. So ``ramp_busy`` is high while a ramp's set
   is not idle.
#. So ``set_state`` is SET_IDLE whenever the other terms hold, and the two
   conditions are equal in every reachable state.

Report lines
------------

Commit 498f7de:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 643 s
   mutants all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

Commit aa63c63:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 604 s
           note: survivor 92 (control): rtl/axi_csr.sv:445: 'awready_reg | wready_reg | arready_reg | bvalid_reg' stuck at 0 ...
           note: survivor 97 (control): rtl/coef_sequencer.sv:475: u_core.u_sequencer.constant_index[4] inverted ...
           note: survivor 101 (control): rtl/coef_sequencer.sv:290: 'set_state == SET_IDLE' stuck at 1 ...
   figures: bench_samples_per_clock=4 bench_steady_start_ns=867.38 bench_steady_end_ns=1561.8 bench_cycles=2376
   mutants all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

Commit 110507f (its testbench on the RTL of commit ab43339), with
``--only bench`` and then ``--only coverage,mutants`` in separate runs,
each with ``-j 4``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 102 s
   figures: bench_samples_per_clock=4 bench_steady_start_ns=867.38 bench_steady_end_ns=1561.8 bench_cycles=2376
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 625 s
           note: survivor 92 (control): rtl/axi_csr.sv:445: 'awready_reg | wready_reg | arready_reg | bvalid_reg' stuck at 0 ...
           note: survivor 99 (control): rtl/coef_sequencer.sv:290: 'set_state == SET_IDLE' stuck at 1 ...
   mutants all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Mutant 22 is now caught by the switch run (seed 8). The switch run takes
0.65 s of the 2.7 s that the eleven runs take in Verilator.

Before and after
----------------

=====================  ====================================  ==============================  ==============================
figure                 commit 498f7de                        commit aa63c63                  commit 110507f
=====================  ====================================  ==============================  ==============================
bench runs             10, all pass                          11, all pass                    11, all pass
samples per clock      4.000 (workload)                      4.000 (workload)                4.000 (workload)
RTL simulation         1.2 s                                 1.9 s                           2.7 s
lines                  99.01% (1,298 of 1,311)               99.47% (1,304 of 1,311)         99.55% (1,325 of 1,331)
branches               97.88% (554 of 566)                   98.59% (558 of 566)             98.78% (565 of 572)
mutants, all           27 of 30 (90%)                        30 of 30 (100%)                 30 of 30 (100%)
mutants, control       16 of 20 (80%)                        17 of 20 (85%)                  18 of 20 (90%)
survivors              7, 23, 25, 91, 92, 97, 101            92, 97, 101                     92, 99
=====================  ====================================  ==============================  ==============================

What was not checked
--------------------

The mutants of the one-band runs were not compared change by change with
these, because their report is not kept. The gate-level check (gatesim)
was not run, so the new meet run and the new parts of the other runs have
not run on a netlist. The new tests were seen to fail on mutants 7, 23, 25
and 91. The runs that now act on band 1 fail on band-1 mutants of the
draw (10 in the retune, switch and saturation runs), but their new checks
were not tried on a fault of their own. The arguments for 97 and 101 rest
on reading the RTL, and no proof was run.

The round trips of the switch run were run in Verilator alone, not in
the simulator, and not on a netlist. Mutant 22 was placed in a scratch
copy of the RTL, one pattern at a time, because the mutants check
does not name the pattern. The runs of commit 110507f checked neither the
lock nor design.json.
