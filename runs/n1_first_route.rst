First routed runs (R1 and N1)
=============================

Run R1 took the two-band netlist of placement P2 through the new stages
(scan stitching after global placement, clock trees, global and detailed
routing, ECO, filler, GDS and hand-off views). Run N1 is ``make handoff``
at one band, at commit ee93f3c, and is the run that the specification's
floorplan section and the README quote.

Two bands (R1)
--------------

Global routing overflowed by 6,459 tracks at first. The congestion map put
4,758 of them in the observation bus band (y 60 to 140 um), where the
bus's own wires counted against the M6 capacity that placement had
reserved for them, and 1,638 at the north. The reservation now applies to
placement only, and the global-route margin went from 0.25 to 0.1, which
left 8 tracks north of the decision unit. Detailed routing then ended with
0 violations, with those 8 tracks of overflow allowed. The clock tree
check gave clk_core skew 245.3 ps and insertion 564.5 ps, and clk_ctl
insertion 884.3 ps, because the divider's output also drove a scan
neighbor 280 um away.

One band (N1)
-------------

The first one-band run overflowed by 3,696 tracks, all in the south-east
corner beside capture SRAM ``u_ram_3``, where the placer had pushed about
10,000 band cells, because the regions of the decision unit (52% full)
and the packer (5% full) held room that the band could not use. The decision
region is now sized at 65% density and the packer's region to its cells,
which left 6 single tracks at ``u_ram_2``, and a global-route margin of 0
left none. The clk_ctl divider and its inverter were resized (insertion
522.7 to 391.4 ps in a trial run read with final parasitics, against
510.8 ps on N1's tree with estimated wires), the serializer's port
registers got a branch of their own (56.5 to 24.2 ps from the clk_core
mean), each SRAM clock pin got its own buffer (SRAM clock slew up to
285 ps before), and a shift-mode hold repair follows the tree.

==============================  ==============  ==============  =============
figure                          R1 (2 bands)    N1 route        N1 final
==============================  ==============  ==============  =============
setup rate_a, ps                -539.4 (route)  -375.7          -375.4
setup rate_b, ps                -510.3 (route)  -415.5          -473.2
hold rate_a / rate_b, ps        -67.9 / -66.8   -46.6 / -45.4   -41.7 / -40.6
hold shift, ps                  -98.1           -25.3           -25.9
global-route overflow           8 (allowed)     0               0
router violations               0               0               0
==============================  ==============  ==============  =============

A few lines of N1's final report in rate_a:

.. code-block:: text

   scan_out[31] (output)                4211.10 4586.45 -375.35 (VIOLATED)
   u_core.g_band[0].u_band.g_state[0].u_terms.terms[11]$_DFF_P_/D  1012.64 1325.63 -312.99
   u_core.u_decision.g_sample[3].u_input.current_terms[22]$_DFF_P_/D  1025.29 1287.75 -262.46
   u_core.g_band[0].u_band.g_state[3].u_row.partial[102]$_DFF_P_/D  1014.29 1276.40 -262.11

``make checks`` on N1's databases gave a latency of 9 and 4 core clocks,
SLVT 25.0% of 149,849 cells on the routed DEF and, on the clock tree in
rate_a, clk_core skew 169.4 ps and insertion 499.8 ps, clk_ctl insertion
510.8 ps, clk_fab 10.4 and 212.0 ps, port registers within 25.7 ps of
their mean and clk_smp_out 37.3 ps from its registers' mean.

The worst endpoints left are the scan_out ports of chains 30 and 31,
which the functional modes time from a clk_fab and a clk_b register, then
the input stage's digits into the band input terms and the decision
unit's input terms, which lie outside the loop and can take another
register within the latency budget (9 of 14 clocks used), then the band
state rows. On the clk_core tree 86 ps of the insertion lies in the clock
mux ahead of the tree, and the gated branches arrive last. KLayout's DRC
deck and LVS outside the sign-off command were not run on N1.
