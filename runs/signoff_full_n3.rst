Second whole sign-off run (run N3)
==================================

``signoff run signoff/canastero_dsm.toml --record`` ran on the databases of
run N3 (``make handoff`` at commit 2aab21a, NUM_BANDS 1), from a clean
checkout of that commit whose ``build/`` held N3's results, so the lock was
compared. It took 113 minutes and wrote ``runs/signoff.csv``. The routed
timing audit, which ran past its time-out on N1, finished with
``patience = 3``, and its checks (sdc, constrained, exceptions, clocks)
ended 112 minutes into the run.

The verdict was SIGNOFF FAIL, with 19 checks passed. Slack is the only
check that failed on the design. Nine checks failed only because
``signoff/pending`` still held N1's rows for them, which nothing failed
under any more. Those rows are removed, so the same run reads SIGNOFF OPEN
against the pending list of this commit.

========================  ===========  ==================================================
check                     result       what it reported
========================  ===========  ==================================================
lock, size, design        pass         2, 2 and 14 items
placement, grid           pass         4 and 7 items
bench, coverage           pass         16 of 16 runs, lines 99.0%, branches 97.2%
mutants                   pass         93.3% caught, control 75.0%
macros, lvs, parasitics   pass         15, 7 and 3 items
corners, drc, routing     pass         14, 3 and 6 items, 0 DRC violations
gatesim                   pass         20 of 20
exceptions, constrained,  pass         3, 26 and 32 items
sdc
goals                     pass         samples per clock 4.0
slack                     open         setup -232.1 ps rate_a SS, -100.5 ps rate_b SS
structure, crossings      stale row    every item of the design passed
electrical, equiv, rtl    stale row    every item of the design passed
power, ir, clocks         stale row    every item passed, drop 1.03% VDD, 0.92% VSS
record                    stale row    17 figures written, none compared yet
frozen, antenna, rebuilt  N/A          nothing frozen, no antenna rules, no rebuilt
levels, faults            N/A          view, one level, no fault listed
========================  ===========  ==================================================

Lines of the report:

.. code-block:: text

   fail setup/rate_a/SS: -0.2321 ns (at least 0), u_core.u_decision.older_hs[45]$_DFF_P_/QN
     to u_core.u_decision.g_sample[2].u_input.older_terms[45]$_DFF_P_/D; 3168 of 36827
     endpoints miss, by 276.1 ns in all
   fail setup/rate_b/SS: -0.10047 ns (at least 0), u_core.u_decision.older_hs[45]$_DFF_P_/QN
     to u_core.u_decision.g_sample[2].u_input.older_terms[45]$_DFF_P_/D; 803 of 36827 endpoints miss
   pass hold/rate_a/FF 0.005849 ns (at least 0)
   pass drop/VDD 1.0311 % (at most 3), 7.22 mV at u_core.g_band[0].u_band.u_table_b.u_macro
   pass drop/VSS 0.922 % (at most 3), 6.45 mV
   pass total 112.5 mW on the run test=workload,seed=1, mode rate_a, corner TT
   port_skew/rate_a/SS/clk_core 0.015309 ns (at most 0.033909); 0 of 261 port registers over
   slew/rate_a/TT 40.85 ps (at most 60); 0 of 17880 pins over

Worst setup endpoints in rate_a at SS:

==========  ===============================================================================
slack       path
==========  ===============================================================================
-232.1 ps   ``u_decision.older_hs[45]`` to ``g_sample[2].u_input.older_terms[45]``
-221.4 ps   ``g_band[0].u_band.g_state[0].u_row.value[9]`` to ``g_state[3].u_row.partial[22]``
-221.2 ps   ``u_decision.older_hs[70]`` to ``g_sample[3].u_input.older_terms[15]``
==========  ===============================================================================

Diagnosis
---------

- The worst paths are the decision unit's input-term trees behind the
  digit copies, which still reduce a Booth-row product of the quasi-static
  ``HS`` words in five adder levels, and the band state rows, which are
  inside the decision loop. A restructuring of the input-term trees and of
  the saturation monitor's compare was tried on the frozen RTL and placed
  worse overall (-175.0 against -146.5 ps), so it was not kept. In that
  trial the monitor's path went from -146.5 to -43.3 ps, so the monitor's
  change alone is the next to try, with a tighter synthesis target on the
  input-term cones.
- Hold is met in every mode at both corners, and the clock trees,
  electrical limits, crossings, equivalence, IR drop and DRC pass.
- The bench's mutant survivors are listed in the report's notes, and the
  mutants check passes its bars.
