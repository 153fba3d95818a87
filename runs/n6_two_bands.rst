Two-band layout (run N6)
========================

Run N6 is ``make handoff`` at commit 37c2f6e on 8 threads, the first layout
of the block at NUM_BANDS 2. It took 36 minutes from the RTL to the
hand-off views: synthesis 24 s, floorplan 11 s, placement 134 s, clock
tree 600 s, global and detailed routing 108 s, ECO 181 s, useful skew
992 s, final 82 s and views 39 s.

Floorplan
---------

Synthesis gives 190,248 cells, 10 of them SRAMs, and 27,374 registers.
The floorplan script sizes the core from them at 62%.

=================================  ==========================================
quantity                           value
=================================  ==========================================
standard cells                     190,238 cells, 27,611.3 um2
SRAMs                              10, 11,539.1 um2
core area at 62%                   (27,611.3 + 11,539.1) / 0.62 = 63,145.8 um2
core                               212.382 x 297.540 um, 61.95%
die                                216.702 x 301.860 um (65,413 um2)
=================================  ==========================================

The west column holds the rate A snapshot SRAM and band 0's tables, and
the east column the rate B snapshot SRAM and band 1's tables, each stacked
from the north. Each band takes the half of the core on its tables' side,
below the north strip, less the SRAMs with their keep-out and the other
units' regions (15,373 um2 for 10,521 um2 of cells). The decision unit
sits between them (92.7 um square at 65%), and room for the cells of no
region (the sequencer, snapshot unit, monitor and glue, 1,206 um2) is kept
above it. A first try gave the bands the whole halves, and the cells of no
region were then 117 um2 short at global placement (GPL-0301). The
observation bus crosses at 100.62 um, one third of the die height.

Global routing found no overflow, with 26.6% of the capacity used (M4 and
M6 32.1%). Detailed routing, the ECO and the useful-skew stage ended with
no router violation.

Timing
------

Timing at SS, 5% derates, the specification's uncertainty:

========================================  ==========  ============  ==========  =========
stage                                     rate_a ps   TNS rate_a    rate_b ps   hold ps
========================================  ==========  ============  ==========  =========
placed, ideal clocks                      -222.9      -191.8 ns     -91.3       20.0
after the clock tree                      -80.3       -91.2 ns      +44.1       1.0
routed, extracted                         -73.0       -58.7 ns      +16.7       -8.3
after the ECO                             -73.4       -58.9 ns                  2.5
after the useful-skew stage (final)       -74.1       -59.3 ns      +17.1       6.4
========================================  ==========  ============  ==========  =========

At one band (run N5) the same stages read -103.6, -35.4, -33.0, -11.2 and
+3.8 ps. The band's own rows, whose logic does not change with the band
count, miss by about 90 ps more after placement than they did at one band.
The placement repair stops where the tool prices further steps above the
area they cost (1% of the period at 13.8% of the area), with 17,593 um2 of
room still free. A trial with the area price raised from
15 to 40 read -231.2 ps (TNS -160.5 ns), so the price is not what holds
the placed figure.

The worst placed paths, by the units that they run between:

.. code-block:: text

   -222.9  25     41 u_core.u_sequencer -> u_core.u_sequencer
   -202.6  30    184 u_core.u_decision -> u_core.g_band[1].u_band
   -198.1  29    171 u_core.u_decision -> u_core.g_band[0].u_band
   -196.9  28    987 u_core.g_band[1].u_band -> u_core.g_band[1].u_band
   -195.0  28    800 u_core.g_band[0].u_band -> u_core.g_band[0].u_band
   -156.7  22    117 u_core.u_sequencer -> u_core.u_decision
   -135.1  27    563 u_core.u_decision -> u_core.u_decision

The sequencer's worst path is the sum of the bands' impulse responses
(``hs_index`` to ``hs_chain``), which at two bands selects and adds two
responses from the bands' registers in one clock. After routing the
sequencer meets, and the loop's paths are left: the band state rows
(``g_state[1].u_row.value`` to ``g_state[0].u_row.partial``, -73.0 ps), the
decisions into the band state rows (-65.4 ps), the decision unit's base
(``second_invalid`` to ``u_base.base``, -60.3 ps) and the band output rows
(-57.5 ps).

The ECO's repair on extracted metal inserted 2,730 hold buffers and
repaired hold, but gained no setup, and its second round changed nothing
(RCX-0970). The useful-skew stage found 3,249 registers under 10 ps, but
took out all 363 buffers that it placed, because the clock already reaches
them after about 380 ps, above the stage's bound of 366 ps.

Clock trees and cells
---------------------

``scripts/check_clock_tree.tcl`` on the routed DEF and SPEF in rate_a:

.. code-block:: text

   PASS skew clk_core 27.2 ps (limit 60) over 26079 register clock pins
   FAIL insertion clk_core 394.6 ps (limit 380) latest arrival from the clock port, mean 346.5 ps
   FAIL insertion clk_ctl 475.4 ps (limit 450) latest arrival from the clock port, mean 437.1 ps
   PASS skew clk_fab 5.3 ps (limit 60) over 1028 register clock pins
   PASS forwarded clk_smp_out 24.9 ps (limit 30)

The tree runs from the clock mux at the south edge's centre to registers up
to about 300 um away, against 255 um at one band, and its insertion grew
past both limits.

The final layout has 255,756 cells at 75.6% utilization, 31.3% of them
SLVT (limit 32%), against 23.3% at one band.

What was not run
----------------

The ECO's and the skew stage's settings were those of run N5, and no other
trial was made on the routed database. The whole sign-off run on this
layout is recorded in the two-band decision record.
