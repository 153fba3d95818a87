First whole sign-off run (run N1)
=================================

``signoff run signoff/canastero_dsm.toml`` ran on the databases of run N1
(``make handoff`` at commit ee93f3c, NUM_BANDS 1), with the testbench of
commit f843204 and the configuration of commit f9c32cc, from a copy of the
tree outside the repository, so the lock was not compared (N/A). It was
the first run of every check on a routed GDS in all three modes at both
corners. What it found decided the rows of ``signoff/pending`` and one
fix of the flow.

========================  ===========  ==================================================
check                     result       what it reported
========================  ===========  ==================================================
size                      pass         2 of 2
placement                 pass         4 of 4
design                    pass         14 of 14
grid                      pass         7 of 7
structure                 fail         10 unread AXI inputs (low address bits, prot)
bench                     fail         only the stale pending row of the bench, 16 of 17
coverage                  pass         3 of 3
crossings                 fail         5 of 9: scan_out of chains 30 and 31, mux select
mutants                   pass         2 of 2 (27 of 30, control 16 of 20)
macros                    pass         15 of 15
lvs                       pass         7 of 7
parasitics                pass         3 of 3
electrical                fail         9 of 19: slew at the clk_ctl select 0.76 ns, clk_b
                                       port without a buffer
slack                     fail         31 of 54: setup -296.6 ps rate_a SS, -469.2 ps
                                       rate_b SS, hold -2.1 ps rate_a SS
corners                   pass         14 of 14
drc                       pass         3 of 3
equiv                     fail         65 registers differ from the synthesized netlist
rtl                       fail         the same 65 registers differ from the RTL
routing                   pass         6 of 6
gatesim                   pass         20 of 20
goals                     pass         1 of 1
power, ir                 error        the workload key named the run without its seed
sdc, constrained,         error        the timing audit of rate_a at SS had not finished
exceptions, clocks                     after 60 minutes
record                    error        no row in runs/signoff.csv (no run with --record)
antenna, frozen, rebuilt  N/A          no antenna rules, nothing frozen, no rebuilt
levels, faults, lock      N/A          view, no hardened block, no fault listed, no lock
                                       beside this copy of the tree
========================  ===========  ==================================================

The verdict was SIGNOFF FAIL, with 14 checks passed, in 5,430 s.

Lines of the report:

.. code-block:: text

   fail registers: 65 of 17296 registers' next states differ from the synthesised
     netlist: u_core.u_input.port_sample[0], u_core.u_input.port_sample[10], ...
   fail setup/rate_a/SS: -0.2966 ns (at least 0), u_core.u_input.sample_digit[1]$_DFF_P_/QN
     to u_core.g_band[0].u_band.g_state[0].u_terms.terms[11]$_DFF_P_/D; 3236 of 34906
     endpoints miss
   fail slew/rate_a/SS: 13 pins over; worst u_clock_reset.u_ctl_select.u_cell/B2 0.7619 ns
   fail unlisted/rate_a: 3 crossings with no [[crossing]] entry:
     u_clock_reset.u_clock_mux.select (clk_a) to u_clock_reset.u_clock_mux.u_sync_b.stage1 (clk_b), ...

Diagnosis and what followed:

- The 65 registers are the input stage's ``port_sample`` and ``port_take``,
  which the RTL clocks behind the datapath clock gate. The clock tree hook
  had moved every sample port register onto the ungated port branch, so in
  the layout they loaded in every clock. The hook now takes only port
  registers on the clk_core root net (commit dfcc7a4). The rerun of the
  whole check is still to come.
- The unread AXI inputs are documented as ignored in the interface, and
  are now listed as allowed unread inputs with that reason.
- The crossings to scan_out come from the chain ends of chains 30 and 31,
  which are a clk_fab and a clk_b register, timed against clk_core in the
  functional modes. The mux select's path into the other source's
  synchronizer needs its own entry. Both stay listed.
- The slew at the clk_ctl select is the divider's output net, which the
  tree builder does not buffer. Setup is led by the input terms outside
  the loop, as at routing.
- The power and drop checks stopped on the configuration, because the
  workload must name one of the bench's runs with its seed. It now names
  ``test=workload,seed=1``, and the checks were not run again.
- The timing audit of the routed design ran past its time-out, so sdc,
  constrained, exceptions and clocks were not judged. The early run on the
  placed design passes sdc, constrained and exceptions in about 10
  minutes, so those three are not entered in ``signoff/pending``, which
  the early run of CI also reads. The cause of the long audit is not
  diagnosed yet.
