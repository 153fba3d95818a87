Design review findings
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each row
gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Figures of runs N1 to N5 are those of the
one-band build (NUM_BANDS 1). The block is now built with two bands, and
the last table gives the band count, the two-band floorplan and the
earlier cases that are run again at two bands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The two interleaved state updates share no feedback. With poles on
       the unit circle and rounded coefficients, their difference grows on
       a spectral radius above one and ends in saturation.
     - high
     - Pole radius ``r2 = 1 - 2^-12``. The state is kept in resonator
       coordinates, where ``M_b`` is block-triangular, so its eigenvalues
       are those of the rounded resonator blocks.
     - Model run of 10^6 blocks at all 256 positions and both rates
       (runs, R1 record); workload run of the testbench.
   * - R2
     - A swap in the middle of a two-block update leaves an error in one
       chain, which adds up over a retune.
     - high
     - Ramp steps of at most 2^-12 on each base coefficient; the residue
       decays with the pole radius and the specification bounds it.
     - Model against the floating-point loop across a 20 MHz retune (runs,
       R2 record); retune run of the testbench.
   * - R3
     - A switch restores a slot that was never written, or a half-written
       one, or from the wrong memory.
     - high
     - A valid bit per slot, cleared by core reset and by the first word of
       a save and set by the last; an invalid slot restarts cold; a switch
       to the running rate does nothing.
     - Switch run of the testbench; system simulation ``sim-switch`` from
       random memory contents (A to B to A to B, first B entry cold, the
       others restored, a core reset at 20 offsets through a save, a switch
       to the running rate); the switch run on the synthesized and the
       routed netlists in sign-off's gate-level runs (second whole
       sign-off run, on run N3: 20 of 20 passed).
   * - R4
     - A core reset can stop clk_core or give it a short pulse, because
       the enable chains reset through a synchronizer on clk_core.
     - high
     - The enable chains have no reset. The select is forced to rate A
       during core reset and changes only when the mux has settled (see
       also S3 below). Both sources run during reset. core_rst_n lasts at
       least 32 clk_b periods.
     - System simulation ``sim-clock-mux``: core resets of minimum length
       at every 0.2 ns offset across a switch, at rate B and with the loop
       running, from random enable states, no clk_core phase under 339 ps;
       three broken muxes fail it. The four-state run ``sim-clock-mux-x``
       is a listed miss (AXI readies unknown early in the power-up
       reset).
   * - R5
     - The clk_ctl divider has no reset, so clk_ctl stays X and the AXI
       slave can accept a transfer during core reset.
     - high
     - The synchronized core reset clears the divider; clk_ctl stops low in
       core reset and starts in a known phase.
     - Reset run of the testbench; system simulation ``sim-resets`` with
       an AXI access in the first cycle of each reset and after it. The
       four-state power-up run ``sim-powerup`` is a listed miss: clk_ctl_out
       and the AXI readies are unknown for the first core clocks of the
       power-up reset, and known from then on.
   * - R6
     - The band with separate 16 x 16 multipliers reaches about 126,000
       cells for four bands, past the plan's estimate of about 110,000
       cells for one sign-off level.
     - high
     - Constant-coefficient products in carry-save trees, widths from the
       model, NUM_BANDS set from synthesis within 2 to 5. The band is
       still about 70,700 cells, so NUM_BANDS is 2 (191,566 cells, run
       S3). Runs N1 to N5 were built at 1, below the range (see B1). The
       band state in output coordinates would cut it further and needs a
       review first.
     - Trial synthesis of dsm_band, cell count per unit and the choice of
       NUM_BANDS in the first synthesis record, sign-off size check (at
       most 240,000 cells).
   * - R7
     - Two-clock loop stages at LVT need 1,050 to 1,250 ps against about
       1,050 ps.
     - medium
     - Balanced stages, SLVT only on loop cones, SLVT share measured from
       the first placement.
     - Placed timing at SS in rate_a and rate_b; SLVT share in the
       placement record. Run N5: placed -103.6 ps in rate_a with ideal
       clocks, final +3.8 ps after the ECO and the useful-skew stage,
       23.3% SLVT (run record "Useful skew on the routed database").
   * - R8
     - Port registers of one clock can sit 51 ps from their own mean within
       a 60 ps skew budget.
     - high
     - Port registers of each clock on a balanced branch, within 30 ps of
       their mean.
     - Sign-off clocks check on run N3: port skew 15.3 ps at SS in
       rate_a, within 33.9 ps, with none of 261 port registers over (second
       whole sign-off run). The clock tree script
       (``scripts/check_clock_tree.tcl``) measures each clock's port
       registers against their mean: 21.2 ps at most on run N3, routed
       and extracted.
   * - R9
     - A divider clocked at a leaf makes clk_ctl arrive about 494 ps late.
     - medium
     - The divider takes its clock from the clk_core trunk, and clk_ctl's
       leaves are balanced to clk_core's.
     - The clock tree script lists the latency of every clk_ctl sink in
       rate_a and rate_b at SS: on run N3, routed and extracted, clk_ctl's
       insertion is 369.0 ps in rate_a against 349.2 ps for clk_core.
   * - N1
     - The size limit in the locked limits is a ceiling of twice the
       estimate.
     - note
     - Not changed. The size is held by the sizing rule at the first
       synthesis.
     - First synthesis record.
   * - N2
     - Skew, insertion, SLVT share and latency have no locked goals.
     - note
     - Not changed. The project's own scripts measure them.
     - Own scripts of clock trees, cell mix and latency
       (``scripts/checks.mk``).
   * - N3
     - The 3% drop could be split between the block and the chip grid.
     - note
     - Not changed. The block's own static drop is held to 3%.
     - Sign-off drop check on run N3: 1.03% on VDD and 0.92% on VSS
       (second whole sign-off run).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a projection of two clocks after the state, the band sum over
       all bands has no clock of its own in a four-clock loop.
     - high
     - The band's output words ``z_b(k)`` are computed in the same two-stage
       update as the state, from ``x_b(k-2)``. The band sum has its own
       clock, and the loop stays at four clocks.
     - Placed timing of the decision path; loop latency in the
       specification's pipeline table.
   * - S2
     - 12-bit look-ahead coefficients with 9 fraction bits round ``r2^4``
       to exactly one at a carrier of fs/4.
     - high
     - Derived coefficients of 18 bits with 14 fraction bits.
     - R1 model run, which asserts a spectral radius below one at every
       position of both rates. At ``c = 0`` the resonator blocks of
       ``M_b`` are ``r2^4`` times the identity, about 16,368 with 14
       fraction bits, below 16,384.
   * - S3
     - A core reset during a switch forces the select while an enable chain
       is half-way, and both gates pass a pulse.
     - high
     - The select changes, also when reset forces it, only after the mux
       has settled; core_rst_n covers two complete handshakes.
     - Switch run of the testbench; system simulation ``sim-clock-mux``
       (see R4).
   * - S4
     - A snapshot of the last three blocks' decisions loses the decisions
       that the restart needs.
     - high
     - The snapshot holds ``x_b(K-1)``, ``x_b(K)``, the inputs of blocks
       ``K-1`` and ``K`` and the decisions of blocks ``K-4`` to ``K``,
       and the resumed loop recomputes block ``K+1``.
     - Model self-check, in which a paused and resumed loop equals an
       uninterrupted one bit for bit; switch run of the testbench.
   * - S5
     - The front end and serializer do not receive clk_core, so a neighbor
       cannot follow a rate switch.
     - high
     - clk_core is forwarded on clk_smp_out (north) and clk_ser_out (south).
     - Testbench drives and samples these ports on the forwarded clocks.
   * - S6
     - The AXI registers reset synchronously on clk_ctl, which is stopped
       during core reset, so the core can start with random control bits.
     - high
     - After the core reset releases, clk_ctl runs while the core and the
       AXI side stay in reset for 8 more clk_ctl periods.
     - Reset run of the testbench; ``sim-powerup-random`` from 16 random
       start states, in which no AXI transfer is accepted while the slave
       is held.

Band count and two-band build
-----------------------------

A figure that was measured at one band only reads "at two bands: to be
run" until the two-band build gives it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The block was built and signed off with NUM_BANDS 1, below the
       accepted band count of 2 to 5, because the size limit was read as
       160,000 cells and the plan's estimate of about 110,000 cells for
       one sign-off level as a bound. A one-band block drives one carrier
       where the radio needs several.
     - high
     - NUM_BANDS 2 from commit 73dc49b. The size check passes up to 1.5
       times the 160,000 planned cells, so 240,000, and the two-band block
       has 191,566 cells at synthesis (run S3). Whether it fits one whole
       sign-off run on this machine is measured by that run.
     - Sign-off size check: 189,400 cells without buffers and ties, at
       most 240,000. The whole sign-off run on run N6 fitted the machine
       (3 h 14 min, 40.2 GB of 47 GB at the peak) and read SIGNOFF FAIL
       with 22 checks passed (two-band decision record). The whole run on
       run N15 took 3 h 24 min and 31.6 GB at the peak and read SIGNOFF
       OPEN, 27 passed, open: slack (record "Closing by class at two
       bands", section The whole sign-off run on N15).
   * - B2
     - The floorplan of runs N1 to N5 was sized, placed and routed at one
       band. At two bands the core grows with the cell count, band 1's
       tables stand in the east column, and the bands had no region.
     - high
     - The core is sized at 62% from the two-band netlist (216.702 x
       301.860 um die), band 1's tables stand below the rate B snapshot
       SRAM, and each band takes the half of the core on its tables' side
       around the decision unit (specification, section Floorplan and
       power grid).
     - Run N6: the floorplan check passes on the placed and routed DEFs,
       0 global-route overflow, 0 router violations; the whole sign-off
       run on N6 passes placement, grid, routing and DRC.
   * - B3
     - Case S1 at two bands: the band sum adds the output words of two
       bands in its own clock, and the loop must stay at four clocks.
     - high
     - None. The band sum keeps its own clock at every band count.
     - ``check-latency`` on the two-band RTL: loop 4, sample to output 10
       (record "Checks at two bands"). The decision unit's base misses
       setup by 60.3 ps after routing on run N6 (record of run N6); at
       sign-off on run N15 the decisions into the band rows miss by
       48.3 ps, listed as open.
   * - B4
     - Case R1 at two bands: the difference between the two interleaved
       updates must decay in both bands with both in the loop. The R1
       study ran one band per configuration.
     - high
     - None. The pole radius ``r2 = 1 - 2^-12`` holds in every band.
     - R1 study, one band a configuration, all 512 configurations below
       one (0.999090 at most); the workload run of the testbench at two
       bands against the model, both bands active.
   * - B5
     - Case R4 at two bands: a core reset must not stop clk_core or give
       it a short pulse.
     - high
     - None. The clock mux does not depend on the band count.
     - ``sim-clock-mux``, whose system testbench drives the RTL with two
       bands: no clk_core phase under 339 ps (339 ps high and low). The
       gate-level runs of the whole sign-off run on N6 pass the switch and
       reset runs on the synthesized and routed netlists.
   * - B6
     - Cases R3 and S4 at two bands: a switch must restore the snapshot of
       both bands, or restart cold from a slot that was never written.
     - high
     - None. The snapshot vector keeps 160 bits for each of up to five
       bands.
     - ``sim-switch`` against the model at two bands: valid output 30
       core clocks after a cold switch and 35 after a resumed one, every
       resumed entry restored from its slot. The switch run of the
       testbench passes at two bands, also on the netlists of run N6.
   * - B7
     - Case S5 at two bands: clk_smp_out and clk_ser_out must arrive with
       the mean of their port registers in the two-band clock tree.
     - high
     - None. The forwarded clocks are fed from the tree net that brings
       them to that mean, in every layout.
     - Testbench runs on the forwarded clocks, and the clock tree script
       on run N6, routed and extracted, in rate_a: clk_smp_out 24.9 ps and
       clk_ser_out 9.3 ps from their registers' mean (limit 30).
   * - B8
     - Cases R5 and S6 at two bands: no AXI transfer is accepted while the
       slave is held, and the core and the AXI side leave reset together.
     - high
     - None. The reset release does not depend on the band count.
     - ``sim-resets`` (each reset alone and together at minimum length,
       42 reads in the first cycle of a reset, none taken) and
       ``sim-powerup-random`` (16 of 16 random starts) at two bands. The
       reset run of the testbench passes at two bands, also on the
       netlists of run N6.

Review of the band state in output coordinates
-----------------------------------------------

At two bands the loop misses by more than 5% of the period after placement
(run N6, -222.9 ps in rate_a with ideal clocks, -73.0 ps routed), so the
planned cut was written up as a change and reviewed by one reviewer who had
only the requirements and the written change. The change holds each band's
state as its free response over a later block (``s_b(k) = PM x_b(k)``), so
that the 16 projection products of a band go away and the update becomes
``K = F^8``, with ``F`` the companion matrix of the band's characteristic
polynomial. The review recomputed the change's figures (largest entry of
``K`` 63.2, eigenvector condition up to about 4,400, 19 fraction bits of
``K`` for a spectral radius below one) and rejected it. The change is not
made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The state rows, which miss most, do not get shorter. Today the
       deepest row adds 47 carry-save rows (9 full-adder levels). With 16
       products of a 26-bit ``K`` it adds 63 rows (9 levels), and with the
       28-bit ``K`` that O4 calls for, 67 rows (10 levels). The decision
       base is untouched. Only the band output rows shrink, from 45 rows to
       10.
     - high
     - None within the change, which is therefore not made.
     - Review arithmetic; placed and routed paths of run N6.
   * - O2
     - A ramp or a swap changes ``K`` while ``s`` stays in the old set's
       coordinates. A ramp of 16 positions at 1/256 position per update
       grows the state 1,200 to 1,500 times, and one of 64 positions
       without bound. Resonator coordinates stay within 1.4 times.
     - high
     - Remap the state at each step (16 more products and the inverse of
       ``PM``, condition up to 6,769), or a much slower ramp. Neither is
       cheap.
     - Review simulation of one chain across retunes.
   * - O3
     - Resonators on one frequency (``c1 = c2``), a zeroed table entry or a
       split below 4 MHz make the rounded ``K`` unstable (radius up to
       1.0156 at 19 fraction bits). Resonator coordinates round each
       resonator block on its own and stay stable.
     - high
     - Force ``K`` and ``s`` to zero for a disabled band and bound the
       resonator split in the tables.
     - Review eigenvalue study.
   * - O4
     - At 19 fraction bits ``K`` keeps a margin of 3.3e-4 below a radius
       of one against 9.8e-4 designed, and one LSB of error in the
       expander's recursion makes 4 positions unstable.
     - medium
     - 21 fraction bits and guard bits in the recursion (a 28-bit ``K``),
       which deepens O1.
     - Review eigenvalue study.
   * - O5
     - Rounding noise of ``s`` is amplified up to 27,870 times, against
       243 in resonator coordinates, and it also drives the difference
       between the interleaved updates, which the decisions cannot correct.
     - medium
     - About 7 more fraction bits of state and of the snapshot words.
     - Review noise-gain computation.
   * - O6
     - A clamp of one state word by an amount d drives the others up to
       1,553 d, against 13.9 d in resonator coordinates.
     - medium
     - Restart the band on any saturation instead of clamping.
     - Review computation.
   * - O7
     - The input and decision vectors need ``HB[9..31]``, eight values
       more than the coefficient unit computes.
     - low
     - Eight more recursion steps for each set.
     - Review arithmetic.
   * - O8
     - The cut does not lower the cell count, and whether the flat
       two-band block fits one sign-off run on the machine is not settled
       by it.
     - high
     - Measured by the whole sign-off run on run N6 (runs, two-band
       decision record).
     - Whole sign-off run on run N6.

Review of the look-ahead of three clocks
----------------------------------------

The loop still misses after the flow's trials on the clock trees and the
band regions (run record "Closing by class at two bands"), and its logic
alone takes 420 to 570 ps of the 678 ps. The plan names the look-ahead
depth as the timing knob, so the change from two to three clocks per state
update was written up and reviewed by one reviewer who had only the
requirements and the written change. The change builds ``x_b(k)`` from
``x_b(k-3)`` with ``M3 = A^12``, the output words with ``C A^(12+j)`` and
the impulse response up to index 27, and the decision unit takes the
inputs of block k-3 at lags 12+j. The decision of block k-4 still enters in
the last stage, so the loop stays at four clocks, and sample-to-output
latency goes from 10 to 11. Rounded ``M3`` has a spectral radius of at most
0.998595 at rate A and 0.998599 at rate B over all 512 table positions, and
the difference of the chains stayed within 2,794 LSB over 10^6 blocks of
one band. The estimated size at two bands is 222,000 to 232,000 cells.

The reviewer accepted the change with conditions and asked for a gate
before the specification, model and testbench are rewritten. The gate has
not been run, so the change is not made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The timing gain rests on counts of adder levels. The tightest new
       stage has +10 to +40 ps against an error of about 50 ps, and each
       decision copy drives three stages in place of two.
     - high
     - Gate: a trial synthesis and placed run of the band at two bands
       with non-negative setup in every new stage, decision copies sized
       for three loads.
     - Review of the level counts; trial not run.
   * - T2
     - The decision unit's base (``second_invalid`` to ``u_base.base``,
       -60.3 ps in run N6) is not changed by the look-ahead, and the change
       adds lags to the decision unit's inputs.
     - high
     - Gate: a fix of that path, designed and timed, as part of the change.
     - Placed and routed paths of run N6.
   * - T3
     - At the estimated size the whole sign-off run comes to 46.6 to
       48.7 GB by the fit of run N6, against 47 GB on this machine.
     - high
     - Gate: the sign-off run's memory measured on the trial, or the band
       hardened as a level of its own.
     - Review arithmetic from the two-band decision record.
   * - T4
     - The hoisted rounding holds only for rounding by adding half and
       shifting. Rounding half away from zero failed 3,797 and half to even
       29,983 of 200,000 random sums.
     - medium
     - State the rounding in the specification, and test sums at the tie
       and at both saturation limits against the bit-exact model.
     - Review simulation.
   * - T5
     - A spectral radius below one does not bound the chains' difference,
       because ``M3`` couples two resonators near one frequency. The study
       covers one band at one operating point.
     - medium
     - Jury's conditions on each rounded resonator block, a bound of the
       difference by source, and runs at two and four bands with full-scale
       and multi-carrier input, retunes and the in-band noise.
     - Review study with an assumed coupling.
   * - T6
     - One ramp step grows from about 983 to about 1,223 clocks against a
       period of 1,024 blocks, and the snapshot slot exceeds four 256-bit
       words at four and five bands.
     - medium
     - Two multiplier digits a clock in the expander, and one snapshot
       layout of six words a slot for two to five bands.
     - Review count from the written change.
   * - T7
     - The rate switch and restart have no timeline against 64 clocks, and
       a swap now lands in two chains (residue 2.9 to 3.8 times today's).
     - medium
     - A timeline of the switch, a restart that clears all three chains,
       and the retune study again.
     - None yet.
   * - T8
     - Clock insertion, SLVT share, IR drop and hold are budgeted at the
       present size.
     - low
     - Budget them again at the larger size.
     - None yet.
