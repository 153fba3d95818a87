Integration notes
=================

These notes tell you how to place Canastero-DSM in a transmit chain of the
chip and what the block expects from its neighbors. The ports and registers
are in the interface specification, and the function is in the
specification.

Clocks
------

Both synthesizer clocks, clk_a and clk_b, must run whenever the block is
powered, including during every reset. The block selects one of them in its
own glitch-free clock mux. You must never stop the clock that is not
selected, because a rate switch or a core reset may need it at any time.

The front end and the serializer are clocked from the block: clk_smp_out
on the north edge and clk_ser_out on the south edge carry clk_core. Launch
``smp_valid`` and ``smp_data`` on the rising edge of clk_smp_out and sample
``smp_ready`` on it, and sample ``ser_valid`` and ``ser_data`` on the rising
edge of clk_ser_out. The port budgets of the specification count from the
mean clock arrival at the block's port registers, and each forwarded clock
is balanced to that mean. During a rate switch both forwarded clocks pause
for a few periods and then continue at the new rate, so a neighbor needs no
clock mux of its own.

The AXI4-Lite master must be clocked by clk_ctl_out, which is clk_core
divided by two. clk_ctl_out stops low during a core reset and during a few
periods of a rate switch.

clk_fab is the observation bus clock of the neighbors and is asynchronous
to every other clock. The observation bus only passes through the block.

Reset sequence
--------------

At power-up, hold core_rst_n and axi_aresetn low with clk_a and clk_b
running. Release core_rst_n after at least 32 periods of clk_b. clk_ctl_out
starts two core clocks after the core reset's synchronizer releases, and
the block then holds its core and its AXI slave in reset for 8 more periods
of clk_ctl_out. axi_aresetn can be released at any time during this
sequence. The first AXI transfer can complete at the eleventh rising edge
of clk_ctl_out after clk_ctl_out starts.

fab_rst_n is independent of the other two resets and must stay low for at
least four periods of clk_fab.

Bring-up
--------

#. Write the coefficient words of both rates into the tables of every band
   (bank 0 for rate A, bank 1 for rate B).
#. Write CARRIER, PLAN, GAIN, BAND_EN and, if you use it, R2 and YLIMIT.
#. Set CTRL.RUN. The loop starts cold, ``smp_ready`` rises and
   ``ser_valid`` follows.
#. Retune a band by writing its CARRIER register. Switch rates by writing
   SWITCH, and wait for the SWITCH_DONE flag before the next request.

Test mode
---------

``test_mode`` high routes scan_clk to every clock tree of the block and
bypasses the clk_ctl divider. Keep it low in functional use. ``scan_en``
selects the shift path of the 32 scan chains, ``scan_in[i]`` feeds chain
``i`` and ``scan_out[i]`` ends it.

Power
-----

The block has one supply pair, VDD and VSS, at the kit's 0.7 V nominal
(0.63 V at SS). Its supply pins are the vertical M7 straps of its grid,
0.544 um wide at a pitch of 10.8 um, VDD and VSS alternating 5.4 um apart.
Cross them with your M8 straps at a pitch of 21.6 um for each supply (VDD
at y = 5.4 + 21.6 k um, VSS at y = 16.2 + 21.6 k um from the die's lower
edge), and connect at every crossing. The drop check of sign-off feeds the
block at exactly those crossings, as ``scripts/power_sources.py`` lists
them from the routed DEF, and holds the block's own static drop to 3% of
the supply. Your chip grid's drop adds to it.
