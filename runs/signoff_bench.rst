Testbench under sign-off
========================

``signoff run signoff/canastero_dsm.toml --only lock,design,bench`` on the
RTL and testbench of the commit that added this record. The bench built in
about 11 minutes and its nine runs took 45 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   OPEN  bench        10 of 15 items passed, 694 s
           fail run/test=stalls,seed=2: BENCH FAIL 2801.100 ns stalls: smp_ready fell while the loop runs, after: [2101.649 ns] stalls: switch to rate B
           fail run/test=retune,seed=3: BENCH FAIL 3663.474 ns retune: word 4151: ser_data 1101, model 1010, after: [2570.264 ns] retune: switch to rate B
           fail run/test=saturation,seed=4: BENCH FAIL 1380.076 ns saturation: bench error: the overload started no restart
           fail run/test=resets,seed=7: BENCH FAIL 1365.495 ns resets: read of 4b98: response 10, expected OKAY
           fail run/test=switch,seed=8: BENCH FAIL 1720.373 ns switch: smp_ready fell while the loop runs, after: [1020.646 ns] switch: switch to rate B
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_samples_per_clock=4 bench_steady_start_ns=847.03 bench_steady_end_ns=2235.9 bench_cycles=3370

The workload, AXI, capture and observation runs pass, and the workload
measures 4.000 samples per clock. The five failures have not been
diagnosed yet. Their messages point at three places where the RTL and the
bench may read the specification apart: whether ``smp_ready`` may fall
during a rate switch while RUN is set (the interface specification says
that it does), when a retune request counts for its ramp period, and how
soon a read may follow the end of a core reset. The saturation run did not
reach the limit with the gain it chose (peak ``|Y|`` 1.134). Mutants are
not run until the bench passes.
