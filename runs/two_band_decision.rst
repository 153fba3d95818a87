Two-band decision
=================

The block is built at NUM_BANDS 2, the lowest band count that the
specification accepts. Before closing it, two readings decide how: the
placed timing of the loop, and whether one whole sign-off run of the flat
two-band layout fits this machine (15 cores, 47 GB, no swap). The rule was
to close the block flat if placed rate_a came within about 5% of the period
(34 ps) and the run fitted, to hold each band's state in output coordinates
if the loop missed by more, and to harden the band as a level of its own
if a flat run could not fit.

Placed and routed timing
------------------------

Run N6 (``make handoff`` at commit 37c2f6e, run record "Two-band layout") reads
-222.9 ps in rate_a after placement with ideal clocks, a third of the
period, and -73.0 ps after routing. The loop's paths make up the miss: the
band state rows, the decisions into them, the decision unit's base and the
band output rows, each at -195 to -203 ps placed and -57 to -73 ps routed.
The loop misses by more than 5%.

The change that the rule names was written up and reviewed against the
requirements and the written change alone, and the review rejected it (the
design review, section Review of the band state in output coordinates).
The state rows, which miss most, do not get shorter, because the update in
output coordinates needs 16 products of a 26 to 28-bit coefficient in
place of 12 of 18 bits. A ramp grows the state without bound, close
resonators make the rounded update unstable, and state noise is amplified
27,870 times against 243. The change is not made.

The whole sign-off run
----------------------

``signoff run signoff/canastero_dsm.toml --record -j 4`` ran on run N6 from
a clean checkout of commit 9d1f6e3 (``patience = 5``), under
``/usr/bin/time -v``, while a sampler read the machine's used memory and
the summed resident memory of the run's processes every 5 s. The testbench
work that ran beside it for its first 40 minutes (Verilator builds and
mutant runs on up to 5 cores) is in the machine's figure but not in the
run's own.

It took 3 h 14 min on 4 cores and 9.6 hours of processor time, against
67 minutes for the one-band block (run N5). The checks that read the whole
routed layout take most of it: DRC ended after 85 minutes, routing after
2 h 39 min, and the routed timing audits of the three modes, one port at a
time, after 3 h 14 min (the shift mode's alone took 50 minutes). The
machine's used memory peaked at 40.2 GB of 47 GB during the layout and
simulation checks (the run's processes then summed 48.0 GB of resident
memory, which counts pages that several processes map more than once), and
the largest single process held 22.6 GB. A later peak of 46.0 GB came with
CI's flow running beside the run's last audits.

==========================  ====================  ======================
figure                      one band (run N5)     two bands (run N6)
==========================  ====================  ======================
cells at synthesis          120,705               190,238
cells routed                165,158               255,756
run time                    67 min                3 h 14 min
peak used memory            about 23 GB           40.2 GB of 47 GB
verdict                     SIGNOFF PASS          SIGNOFF FAIL, 22 passed
==========================  ====================  ======================

The run's verdict lines:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 323 s
   ERROR coverage     1 of 2 items passed, 348 s
   FAIL  crossings    8 of 9 items passed, 970 s
   ERROR mutants      0 of 1 items passed, 1958 s
   FAIL  slack        53 of 54 items passed, 3072 s
           fail setup/rate_a/SS: -0.066448 ns (at least 0), u_core.g_band[1].u_band.g_state[1].u_row.value[15]$_DFF_P_/QN
             to u_core.g_band[1].u_band.g_state[3].u_row.partial[30]$_DFF_P_/D; 2221 of 56117 endpoints miss, by 42.54 ns in all
   FAIL  gatesim      18 of 20 items passed, 3225 s
   PASS  ir           2 of 2 items passed, 3382 s
   PASS  drc          3 of 3 items passed, 5076 s
   PASS  routing      6 of 6 items passed, 9541 s
   PASS  clocks       27 of 27 items passed, 11642 s
   SIGNOFF FAIL canastero_dsm (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, crossings, slack

Setup misses in rate_a at SS by 66.4 ps on 2,221 endpoints, in the band
state rows. rate_b meets setup by 65.2 ps, hold is met in every mode and
corner (5.3 ps at FF), the clocks check passes (clk_core port skew 9.3 ps
of 33.9, clock slew 40.5 ps), IR drop is 1.09% on VDD and 0.89% on VSS, and
the workload draws 166 mW. Equivalence, the rtl check (851 of 85,095
compare points on random cycles), LVS and DRC pass.

The bench, coverage, mutants and gate-level failures are one testbench
fault, because with two bands the extremes run found 3 of its 4 limit
edges. The testbench was fixed after this run's commit (run record "Mutant
survivors"), and the bench, coverage and mutants pass on it (17 of 17
bench items, 30 of 30 mutants, control 17 of 20). The crossings failure is
an entry that matches nothing in this layout. It lists the clk_b gate's
enable going to the synchronizer ``u_sync_core`` in rate_a. In run N6 one
inverter drives both the gate's enable and that synchronizer, so rate_a's
case analysis on the enable holds the synchronizer's input too. In run N5
the crossing was seen, so whether the entry is needed depends on the
layout's buffering rather than on the design.

After the testbench was fixed, ``signoff run --only gatesim -j 8`` on run
N6's netlists with the testbench of commit e4c82dd read 22 of 22 items
passed in 19 minutes, the meet run included. CI on clean checkouts with
an empty HOME, at two bands, read 9 passed and 0 failed on commit dbfc8f5
in 1,453 s, beside the sign-off run's last audits, and on commit e4c82dd
in 1,588 s. Its flow routed N6's layout again with the same figures.

Decision
--------

The flat two-band block fits one whole sign-off run on this machine, with
about 7 GB of memory to spare and a run time of over three hours. The band
is therefore not hardened as a level of its own for the fit. The loop
misses by more than 5% after placement, and the planned cut for that case
was reviewed and rejected, so the block is closed flat, by class, with each
miss fixed at its cause. These are the open items, each in
``signoff/pending`` with its figure:

=====================  ===========================  ==========================================
class                  figure (run N6)              cause and next step
=====================  ===========================  ==========================================
setup, rate_a          -66.4 ps at sign-off,        the loop's rows: band state rows, the
                       -74.1 ps in the flow         decisions into them, the decision base
                                                    and the band output rows. A band's cells
                                                    are spread over a region that reaches
                                                    the south edge (a row's CSA input at
                                                    y = 11 um, its output at 61 um), and the
                                                    repair stops at its area price. Next, keep
                                                    each band's region compact beside its
                                                    tables, and, failing that, the plan's
                                                    look-ahead of three clocks per state
                                                    update, reviewed first
clock insertion        clk_core 394.6 ps (380),     the tree spans about 300 um from the mux
                       clk_ctl 475.4 ps (450)       at the south edge's centre, and the trunk's
                                                    layers and buffers set it. It also leaves
                                                    the useful-skew stage no room (all 363
                                                    buffers taken out)
crossings              1 entry matches nothing      case analysis on the enable's register
                                                    output, so that every layout holds both
                                                    loads, in place of the ICG pin
SLVT share             31.3% final (limit 32%)      met, with 0.7 points left for repair
=====================  ===========================  ==========================================

The RTL freeze is declared again on the two-band RTL once its first full
pass is through.
