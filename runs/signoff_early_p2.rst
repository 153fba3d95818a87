Early sign-off on placement P2
==============================

``signoff run signoff/canastero_dsm.toml --early`` on the placed DEF of run
P2 (NUM_BANDS 2), with ideal clocks and no parasitics, judged the
constraints of all three modes and the taps. It took about 14 minutes,
most of it in the exception audit.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 62 s
           note: only taps were judged, by the rows and by the 211908 of 211908 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 808 s
   PASS  constrained  26 of 26 items passed, 809 s
   PASS  sdc          32 of 32 items passed, 812 s
   figures: timed_endpoints=1.4738e+05 exceptions=20 excepted_endpoints=28 max_delays_ns=5.4932
   SIGNOFF PARTIAL canastero_dsm (not signed off): 5 passed

An earlier early run, on a placement of the same RTL at NUM_BANDS 4,
failed twice before the constraints were fixed: the forwarded clock
outputs had no output delay in shift mode, and an early-edge cell-check
derate on the SRAMs loosened their hold checks. shift.sdc now defines the
three forwarded clocks as copies of scan_clk, and the SRAM derate is on
cell delays only.
