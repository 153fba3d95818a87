Third and fourth whole sign-off runs (runs N4 and N5)
======================================================

Both runs are ``signoff run signoff/canastero_dsm.toml --record`` from a
clean checkout whose ``build/`` held the run's results, so the lock was
compared. Each ran alone on the machine.

Run N4 (third whole run)
------------------------

The run on N4 (``make handoff`` at commit bf142b3, rebuilt bit for bit at
that commit's flow, route -33.0 / +80.3 ps, final -11.2 / +93.5 ps) started
from a checkout of commit 22244c8 and took 69 minutes. Its verdict is
SIGNOFF OPEN with 27 checks passed. Slack is open on its pending row, and
frozen, antenna, rebuilt, levels, faults and record do not apply.

=======================  ========  =====================================================
check                    result    what it reported
=======================  ========  =====================================================
slack                    open      setup -7.6 ps rate_a SS, 17 of 36,935 endpoints,
                                   -50.5 ps in all, rate_b SS +124.0 ps, hold 7.5 ps
crossings                pass      9 of 9, with the clk_b gate's enable listed
clocks                   pass      27 of 27, clk_core port skew 10.9 ps of 33.9
power, ir                pass      122.5 mW (TT, workload), drop 1.06% VDD, 1.09% VSS
mutants, coverage        pass      93.3% caught (control 75.0%), lines 99.0%,
                                   branches 97.2%
every other check        pass      lock, size, placement, grid, design, structure,
                                   bench 16 of 16, lvs, electrical, parasitics,
                                   corners, macros, gatesim 20 of 20, equiv, drc
                                   (0 violations), routing, rtl, constrained, sdc,
                                   exceptions, goals
=======================  ========  =====================================================

.. code-block:: text

   fail setup/rate_a/SS: -0.007639 ns (at least 0), u_core.u_decision.band_decision[20]$_DFF_P_/QN
     to u_core.g_band[0].u_band.g_output[1].u_row.value[12]$_DFF_P_/D; 17 of 36935 endpoints miss,
     by 0.05048 ns in all
   pass drop/VDD 1.0566 % (at most 3), 7.4 mV at rebuffer62019 (156.6, 82.89)
   pass drop/VSS 1.089 % (at most 3), 7.62 mV at clkbuf_2_0__f_net1463 (65.232, 92.88)
   pass port_skew/rate_a/SS/clk_core 0.010914 ns (at most 0.033909); 0 of 259 port registers over

What followed is in the run record "Useful skew on the routed database
(run N5)". The failing paths' capture registers had room on both sides,
and a useful-skew stage after the ECO clocks them later.

Run N5 (fourth whole run)
-------------------------

A first run on N5, from a checkout of commit 44b8721, failed its slack
check only on the pending row, which nothing failed under any more
("nothing fails under the pending row canastero_dsm:slack: remove the
row"), and every slack item passed. That row was removed (commit 2dac424),
the first run was stopped 22 minutes in, and the whole run was started
again from a checkout of commit 2dac424.

The second run on N5 took 67 minutes and wrote ``runs/signoff.csv``.
Its verdict is **SIGNOFF PASS** with 28 checks passed. Frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt, levels, faults (none listed) and record (figures written, not
compared) do not apply.

=======================  ========  =====================================================
check                    result    what it reported
=======================  ========  =====================================================
slack                    pass      54 of 54, setup +7.1 ps rate_a SS, +116.6 ps
                                   rate_b SS, +4,482.8 ps shift SS, hold 8.2 ps (FF)
clocks                   pass      27 of 27, clk_core port skew 24.9 ps of 33.9
                                   (``u_core.u_sequencer.constant_chain[10]``, one of
                                   the registers that the skew stage clocks later),
                                   clock slew 37.5 ps of 60
power, ir                pass      122.8 mW (TT, workload), drop 1.06% VDD, 1.09% VSS
mutants, coverage        pass      93.3% caught (control 75.0%), lines 99.0%,
                                   branches 97.2%
every other check        pass      lock, size, placement, grid, design, structure,
                                   bench 16 of 16, crossings 9 of 9, lvs, equiv,
                                   macros, electrical 19 of 19, parasitics, corners,
                                   gatesim 20 of 20, drc (0 violations), routing, rtl,
                                   exceptions, constrained, sdc, goals
=======================  ========  =====================================================

.. code-block:: text

   SIGNOFF PASS canastero_dsm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/rate_a/SS 0.007076 ns (at least 0), u_core.g_band[0].u_band.late_invalid[1]$_DFF_P_/QN
     to u_core.g_band[0].u_band.g_state[1].u_row.value_copy[16]$_DFF_P_/D
   pass setup/rate_b/SS 0.11658 ns (at least 0), smp_valid to u_core.u_input.lfsr[6]$_DFFE_PP_/D
   pass hold/rate_a/FF 0.008205 ns (at least 0), u_core.u_decision.g_sample[1].u_input.digit[6]$_DFF_P_/QN
     to u_core.u_decision.g_sample[1].u_input.oldest_terms[74]$_DFF_P_/SI
   pass drop/VDD 1.0573 % (at most 3), 7.4 mV at rebuffer62019 (156.6, 82.89)
   pass drop/VSS 1.0896 % (at most 3), 7.63 mV at clkbuf_2_0__f_net1463 (65.232, 92.88)
   pass port_skew/rate_a/SS/clk_core 0.024902 ns (at most 0.033909), u_core.u_sequencer.constant_chain[10]$_DFF_P_/CLK
     at 0.3435, mean 0.3186; 0 of 259 port registers over
   pass total 122.8 mW on the run test=workload,seed=1, mode rate_a, corner TT

Notes of the run, read and left as they are:

- The SRAMs have typical-only timing views and no layout (black boxes
  taken as their LEF pins), so paths through them, their power and the IR
  drop are estimates, and LVS traced metal to the cells' pins with no
  device extracted (the kit has no LVS deck).
- The rtl check compared with scan_en and test_mode at 0, left the 32 scan
  outputs out, and rests 441 of 56,200 compare points on 20,000 random
  cycles rather than a proof.
- The worst setup path in rate_a is now inside the band's state rows
  (``late_invalid[1]`` to ``g_state[1].u_row.value_copy[16]``), whose
  registers had no room for skew. The margin is 7.1 ps, about 1% of the
  period.
- The mutant survivors (6, 25, 91, 92, 98, 100 and 111) are those of the
  earlier runs, listed with their reasons in the report's notes.
