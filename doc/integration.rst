Integration notes
=================

Canastero-DSM is one flat block, ``canastero_dsm``, that takes four
16-bit samples per core clock from the front end and gives four one-bit
decisions per core clock to the serializer of the switching power
amplifier. It is built on ASAP7 with two bands and 10 SRAMs. These notes
tell you what the block needs from the chip around it. The ports and
registers are in the interface specification, and the function, the
floorplan and the clock trees are in the specification.

Release 1.0 is commit f8ed4f2, with the layout of run N18. The current
layout is run N20 (``make final`` at commit 44e2099), and these notes
describe it. It is not signed off. The flow's final timing of run N20
misses setup at SS in rate_a by 29.2 ps against the period of 678.17 ps.
Section Known issues tells you what this miss and the other open items
mean for the chip. Every figure in these notes names the run that gave
it.

Views
-----

``make handoff`` builds the hand-off views from the final database of the
layout under ``build/flow/handoff``, and ``make views`` copies the
abstract, the timing views and the constraints into ``views/``, where the
repository keeps them. The views in ``views/`` are those of run N20
(commit a0d8f3e). Each file begins with a header that names the database
and its stage key.

===============================  ======================  ============================================  ===============
file                             folder                  contents                                      corner and mode
===============================  ======================  ============================================  ===============
``canastero_dsm.lef``            ``views``               abstract with the outline, the pins and the   all
                                                         obstructions
``canastero_dsm_rate_a_ss.lib``  ``views``               timing model of the block at its ports        SS, rate_a
``canastero_dsm_rate_a_ff.lib``  ``views``               timing model of the block at its ports        FF, rate_a
``canastero_dsm_rate_b_ss.lib``  ``views``               timing model of the block at its ports        SS, rate_b
``canastero_dsm_rate_b_ff.lib``  ``views``               timing model of the block at its ports        FF, rate_b
``canastero_dsm.rate_a.sdc``     ``views``               constraints of the mode, as the final layout  rate_a
                                                         resolves them
``canastero_dsm.rate_b.sdc``     ``views``               constraints of the mode, as the final layout  rate_b
                                                         resolves them
``canastero_dsm.shift.sdc``      ``views``               constraints of the mode, as the final layout  shift
                                                         resolves them
``canastero_dsm.gds``            ``build/flow/handoff``  layout of the block, top cell                 all
                                                         ``canastero_dsm``, with the kit's cells and
                                                         empty cells for the three SRAM macros
``canastero_dsm.v``              ``build/flow/handoff``  final Verilog netlist, with the scan chains   all
                                                         and their lockup latches
``canastero_dsm_ss.spef``        ``build/flow/handoff``  parasitics of the final layout                SS
``canastero_dsm_ff.spef``        ``build/flow/handoff``  parasitics of the final layout                FF
===============================  ======================  ============================================  ===============

SS is 0.63 V and 100 C, and FF is 0.77 V and 0 C. The GDS, the netlist and
the SPEF files are too large for the repository. ``make handoff`` writes
their SHA-256 sums to ``build/flow/reports/handoff.txt``, and for run N20
they are:

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
``canastero_dsm.gds``       bbaee1718bd85943edca180f8ccfaf895709ab41b692f6a2815b3ac04172d11c
``canastero_dsm.v``         94feaa4229da446c42ea332d2c27515349d3c5ac2a0ac32c6ebcd9027a33621a
``canastero_dsm_ss.spef``   d35bf260c0aa6a585f2a3178948e7bae7132d21e14fd293c90c461d2c4b25bf7
``canastero_dsm_ff.spef``   d35bf260c0aa6a585f2a3178948e7bae7132d21e14fd293c90c461d2c4b25bf7
==========================  ================================================================

The GDS records the time at which it was written, so a rebuilt GDS has
another sum. The two SPEF files are one extraction under two names, because
ASAP7 has one set of extraction rules. The whole sign-off run on run N20
read 1,756 mm of wire.

Place the block by its LEF. The abstract blocks every routing layer that
the block uses, M1 to M7, over the whole die, and gives every pin the shape
that it has in the layout. The signal pins lie on the die edge, so your
router can reach them only there, from outside the block. The supply pins
are the M7 straps, which you feed from M8 (section Power).
``make check-handoff-route`` routes a small top to 14 signal pins of the
abstract, on all four edges and on M5 and M6, and the router reaches each
of them from outside the block without a violation. It does not route the
supply straps, a whole dense bus or a mirrored copy of the block.

The GDS holds the SRAMs as empty cells, because the kit's SRAM models have
no layout, so you must merge the layout of the real memories into those
cells (run N20, GDS merge log).

Each timing view is written with one corner loaded, from its mode's
constraints without the ports' driving cells, which the timing model would
otherwise count into every arc. Its arcs count from the selected source
clock port (clk_a in rate_a, clk_b in rate_b) and from clk_fab. Note these
three points when you time the chip with the views:

- The delay arcs carry no derate for on-chip variation, while the setup
  and hold checks already hold the block's own. Apply your cell delay
  derate to the block's arcs and not to its checks. Sign-off times the
  block with 0.95 early and 1.05 late.
- clk_ctl_out gets an arc from the source clock port, measured on the
  layout, because the model writer gives none to a divided clock. Define
  clk_ctl_out as a clock divided by two from the source port at the
  block's pin, and the arc gives its latency.
- Every AXI check counts from a source clock edge, while the AXI slave runs
  on every second one. Time the AXI ports with a setup multicycle of two
  and a hold multicycle of one between clk_ctl_out and the source clock.

``tests/handoff/consumer.v`` and ``tests/handoff/consumer.sdc`` show such a
top, and ``make check-handoff-consumer`` times it against the port budgets
below.

To time the block flat, read the netlist, the kit's Liberty, the SRAMs'
Liberty, the SPEF of the corner and the SDC of the mode. The SDC gives each
port delay against a named register clock pin, the one nearest the mean
clock arrival of the final layout, so it holds for that layout only.

Pins
----

Every signal pin sits on the die edge that faces the neighbour of its
interface. The die is 218.484 x 304.290 um (run N20). Coordinates below
are pin centres in um from the die's south-west corner, read from the
final DEF of run N20.

====================================================  ======  =====  =====  ======================
pins, in order from west to east or south to north    edge    layer  count  span (um)
====================================================  ======  =====  =====  ======================
smp_valid, smp_ready, smp_data[30:0], clk_smp_out,    north   M5     67     x = 72.300 to 84.972
smp_data[63:31]
AXI4-Lite, axi_aresetn, irq and clk_ctl_out           north   M5     123    x = 128.124 to 151.548
scan_in[31:0]                                         south   M5     32     x = 62.556 to 68.508
core_rst_n, fab_rst_n, test_mode, scan_en, clk_a,     south   M5     14     x = 108.012 to 110.508
clk_b, ser_valid, ser_data[3:0], clk_ser_out,
scan_clk, clk_fab
scan_out[31:0]                                        south   M5     32     x = 149.964 to 155.916
obs_in_valid, obs_in_data[511:0]                      west    M6     513    y = 68.688 to 134.224
obs_out_valid, obs_out_data[511:0]                    east    M6     513    y = 68.688 to 134.224
VDD                                                   core    M7     20     x = 10.26 to 215.46
VSS                                                   core    M7     20     x = 4.86 to 210.06
====================================================  ======  =====  =====  ======================

Buses run in bit order, lowest bit first. The AXI row holds the write
address, write data and write response channels, then the read address
channel with axi_aresetn among its pins, the read data channel and irq,
with clk_ctl_out between the two bits of ``axi_bresp``. Pins on M5 are
0.024 x 0.192 um at a pitch of 0.192 um, and pins on M6 are 0.192 x
0.032 um at a pitch of 0.128 um. The observation bus enters and leaves at
the same heights on both edges, so you can place the two neighbours' bus
pins level with each other and route the bus straight across. The supply
pins are straps that run across the core from south to north, and are
described under Power below.

Clocks
------

===========  ===============================  ============  ============  ========
clock        source                           rate_a        rate_b        shift
===========  ===============================  ============  ============  ========
clk_a        port, from the synthesizer       678.17 ps     678.17 ps     -
clk_b        port, from the synthesizer       813.80 ps     813.80 ps     -
clk_core     block's clock mux                clk_a         clk_b         scan_clk
clk_ctl      clk_core divided by two          1,356.34 ps   1,627.60 ps   scan_clk
clk_ctl_out  port, forwards clk_ctl           as clk_ctl    as clk_ctl    scan_clk
clk_smp_out  port, forwards clk_core (north)  as clk_core   as clk_core   scan_clk
clk_ser_out  port, forwards clk_core (south)  as clk_core   as clk_core   scan_clk
clk_fab      port, the neighbours' bus clock  1,017.25 ps   1,017.25 ps   scan_clk
scan_clk     port                             -             -             10 ns
===========  ===============================  ============  ============  ========

Both synthesizer clocks, clk_a and clk_b, must run whenever the block is
powered, including during every reset. The block selects one of them in
its own glitch-free clock mux. You must never stop the clock that is not
selected, because a rate switch or a core reset may need it at any time.
The two are exclusive behind the mux, and they meet only in the mux's
handshake, whose crossings have two-flop synchronizers. In the clock mux
runs the narrowest clk_core phase was 339 ps, the high phase of clk_a
(``sim-clock-mux`` at commit 050bf56, run record "Checks at two bands").

The front end and the serializer are clocked from the block. clk_smp_out on
the north edge and clk_ser_out on the south edge carry clk_core. Launch
``smp_valid`` and ``smp_data`` on the rising edge of clk_smp_out and sample
``smp_ready`` on it, and sample ``ser_valid`` and ``ser_data`` on the
rising edge of clk_ser_out. The port budgets count from the mean clock
arrival at the block's port registers, and each forwarded clock is balanced
to that mean. The project's clock check on the final layout of run N20
(``make checks`` at commit a0d8f3e) put clk_smp_out 12.5 ps and
clk_ser_out 4.2 ps from the mean of their port registers, against the
specification's 30 ps. During a rate
switch both forwarded clocks pause and then continue at the new rate, so a
neighbour needs no clock mux of its own. The longest pause of clk_smp_out
in the clock mux runs was 2.099 ns (``sim-clock-mux`` at commit 050bf56).

The AXI4-Lite master must be clocked by clk_ctl_out, which is clk_core
divided by two. clk_ctl is timed with clk_core in both directions, with no
exception, so the AXI registers and the core are timed as one domain.
clk_ctl_out stops low during a core reset and pauses with clk_core during
a rate switch.

clk_fab is the observation bus clock of the neighbours and is asynchronous
to every other clock. The observation bus only passes through the block,
and no functional path joins clk_fab to another clock.

In shift mode (``test_mode`` high) scan_clk replaces clk_a, clk_b and
clk_fab ahead of every tree, the clock mux passes scan_clk, and the clk_ctl
divider is bypassed, so every forwarded clock carries scan_clk.

The mean clock arrival at the registers and SRAM clock pins, counted from
the clock port, was read at SS by the project's clock check on run N20
(``make checks`` at commit a0d8f3e):

==============  ===============  ===============
clock           rate_a, SS       rate_b, SS
==============  ===============  ===============
clk_core        314.1 ps         325.7 ps
clk_ctl         349.8 ps         361.5 ps
clk_fab         216.3 ps         216.3 ps
==============  ===============  ===============

Port budgets
------------

The budgets are the specification's and stand in the constraints of each
mode. The outside of the block may take the part of the period that the
table gives. Every minimum delay is zero, so an input may change right at
the clock edge and an output is held by the block alone. Each input is
driven by a BUFx2_ASAP7_75t_R and each output drives 4 fF.

==================  =============================  ===========================  ===========================  ==================
ports               reference                      rate_a                       rate_b                       shift
==================  =============================  ===========================  ===========================  ==================
smp_valid,          mean arrival of clk_core at    45%, 305.2 ps in and out     45%, 366.2 ps in and out     30% of scan_clk,
smp_data,           the port registers                                                                       3,000 ps
smp_ready
ser_valid,          mean arrival of clk_core       40%, 271.3 ps out            40%, 325.5 ps out            3,000 ps
ser_data
AXI4-Lite, irq      clk_ctl_out at its pin         50%, 678.2 ps in and out     50%, 813.8 ps in and out     3,000 ps
obs_in_*            mean arrival of clk_fab        560 ps in                    560 ps in                    3,000 ps
obs_out_*           mean arrival of clk_fab        560 ps out                   560 ps out                   3,000 ps
scan_in, scan_out   mean arrival of clk_core       30%, 203.5 ps in and out     30%, 244.1 ps in and out     3,000 ps
core_rst_n          clk_core edge                  one clk_core period          one clk_core period          10 ns
axi_aresetn         clk_ctl_out edge               one clk_ctl period           one clk_ctl period           10 ns
fab_rst_n           clk_fab edge                   one clk_fab period           one clk_fab period           10 ns
test_mode, scan_en  -                              held low                     held low                     held high
==================  =============================  ===========================  ===========================  ==================

The three resets are asynchronous. Each is bounded to one period of the
clock of its synchronizer, from the port to the synchronizer's first
stage, and has no hold check. The chip only needs to meet their minimum
lengths. ``test_mode`` and ``scan_en`` are static in each mode. In the
functional modes the scan ports are timed on clk_core, because every chain
starts and ends on a clk_core flop.

The project's clock check on run N20 found the port registers of each
clock close to their mean arrival at SS, in rate_a and rate_b alike:

===============================  ==============================
port registers                   farthest from their mean
===============================  ==============================
samples, 192 on clk_core         7.9 ps (limit 30 ps)
serializer, 5 on clk_core        10.4 ps (limit 30 ps)
observation, 1,026 on clk_fab    5.4 ps (limit 30 ps)
===============================  ==============================

The whole sign-off run on run N20 passed its own port register check
(clocks, 27 of 27 items).

Reset sequence
--------------

===========  ====================================  ================================================
reset        minimum length                        clears
===========  ====================================  ================================================
core_rst_n   32 periods of clk_b (26.04 ns)        the core, the control registers, the snapshot
                                                   slot valid bits and the mux select, but not the
                                                   AXI channels
axi_aresetn  4 rising edges of clk_ctl_out         the AXI slave alone
fab_rst_n    4 periods of clk_fab                  the observation bus valid bits
===========  ====================================  ================================================

At power-up, hold core_rst_n and axi_aresetn low with clk_a and clk_b
running, and fab_rst_n low with clk_fab running. Keep ``test_mode`` low.
Release core_rst_n after at least 32 periods of clk_b. The first rising
edge of clk_ctl_out comes with the third rising edge of clk_core after the
core reset's synchronizer releases, and the block then holds its core and
its AXI slave in reset for 8 more periods of clk_ctl_out. The block
leaves a core reset idle at rate A.

clk_ctl_out can stop in the core reset before it has given axi_aresetn the
four rising edges of its minimum length, and from a random power-up state
it can give none. Keep axi_aresetn low through the fourth rising edge of
clk_ctl_out after clk_ctl_out starts, which always meets that minimum. The
block then leaves power-up with no AXI response pending, and the first AXI
handshake can complete at the eleventh rising edge of clk_ctl_out after
clk_ctl_out starts, about 25 core clocks after core_rst_n rises.

fab_rst_n is independent of the other two resets. A reset of one clock
domain alone, and the cycles in which a port still completes a transfer
around a reset, are specified in the interface specification, section AXI4-Lite
slave, and in the specification, section Resets.

Bring-up, retune and rate switch
--------------------------------

The steps below name the registers of the interface specification,
section Registers. Wait for each write's response before the next write.

Bring-up:

#. Write the coefficient words of both rates into the tables of every
   band, at 0x2000 + 0x1000 b + 0x800 bank + 8 word (bank 0 for rate A,
   bank 1 for rate B). Write half 0 of a word first and half 1 second,
   because the write of half 1 stores the whole word.
#. Write CARRIER[b] (0x0040 + 4 b) with the position at rate A in bits 7:0
   and at rate B in bits 15:8, PLAN (0x0024), GAIN (0x0014), BAND_EN
   (0x0028) and, if you use them, R2 (0x0018), YLIMIT (0x001C) and
   IRQ_ENABLE (0x0010).
#. Write CTRL (0x0004) with RUN, and DITHER if you want it. The loop
   takes GAIN, R2, BAND_EN and the CARRIER positions three core clocks after
   this write takes effect, and starts cold. STATUS.RUNNING (0x0008, bit 0)
   rises, ``smp_ready`` rises and ``ser_valid`` follows.
#. Do not write CARRIER until STATUS.RUNNING reads 1. A CARRIER write while
   the loop is starting is kept in the register, but the loop runs on the
   positions it took at the start until the next CARRIER write, switch or
   start.

Retune a band while the loop runs:

#. Make sure that the table of the running rate holds the target word at
   the new position.
#. Write CARRIER[b] with the new position in the running rate's field. The
   whole word is written, so keep the other rate's field as you want it.
   Every CARRIER write while the loop runs requests a retune.
#. Wait for IRQ_STATUS.RAMP_DONE (0x000C, bit 3), or until
   STATUS.RAMP_BUSY (bit 2) reads 0. The ramp moves each base coefficient
   by at most 4 (2^-12) in each period of 1,024 blocks. If the largest
   change of a base coefficient is ``4 N`` or less, the ramp ends within
   ``N + 2`` periods of the CARRIER write.
#. Clear RAMP_DONE by writing 0x8 to IRQ_STATUS.

Switch rates:

#. Make sure that the target rate's bank of every band holds the words at
   the target rate's CARRIER positions, and that PLAN names the slot of each
   rate (bits 3:0 for rate A, 7:4 for rate B). The running rate's field
   gives the slot that the switch saves, and the target rate's field the
   slot that it restores.
#. Write SWITCH (0x0020) with the target rate in bit 0.
#. Read STATUS. SAME_RATE (bit 4) means that the block already runs at the
   target rate and nothing happens. Otherwise SWITCH_BUSY (bit 3) is high
   until the switch ends. A SWITCH write during a switch is ignored.
#. Wait for IRQ_STATUS.SWITCH_DONE (bit 1), then clear it by writing 0x2
   to IRQ_STATUS. STATUS.RATE (bit 1) gives the new rate, and SLOT_VALID
   (0x003C) shows the slot that was saved.

During a switch ``smp_ready`` is low, the forwarded clocks pause once, and
valid output returns within 64 core clocks of the last valid word at the
old rate. The rate switch runs measured 35 core clocks for a resumed slot
and 30 for a cold start (``sim-switch`` at commit 050bf56). A switch that
is requested during a ramp waits for the ramp to end, and a retune that is
requested during a switch starts after it.

Scan
----

The block has 32 scan chains, stitched after placement by location and
listed with each flop's place in ``scan_chains.txt`` of the flow. In run
N20 they hold 28,488 flops:

=====================================  ==============================
chains                                 flops
=====================================  ==============================
1, 5, 9, 13, 17, 21, 25 and 29         891 each
the other 24                           890 each
4                                      890 and 4 lockup latches
29                                     891 and 3 lockup latches
=====================================  ==============================

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Of the flops,
27,192 are on the clk_core tree, 1,028 on clk_fab, 264 on clk_ctl and two
each on the clk_a and clk_b sides of the clock mux (run N20). Every chain
starts and ends on a clk_core flop. The flops of the other trees sit in
chains 4 and 29, and a lockup latch (DLLx1, open while its clock is low)
stands wherever a chain passes from one tree to another. No chain is cut
after a synchronizer's first stage. Each scan flop shifts on its SI pin
and drives the next flop from QN, so every flop inverts the bit and a
lockup latch passes it unchanged. A bit therefore leaves a chain of an
odd count of flops inverted.

To shift, set ``test_mode`` high, which puts scan_clk on every tree and
bypasses the clk_ctl divider, and set ``scan_en`` high, which selects the
scan inputs and opens every clock gate. scan_clk runs at 100 MHz, so a
chain of 891 flops loads in 8.91 us. With ``scan_en`` low and
``test_mode`` high, the flops capture on scan_clk. Keep ``test_mode`` low
in functional use.

Power
-----

The block has one supply pair, VDD and VSS, at the kit's 0.7 V nominal
(0.63 V at SS). Its supply pins are the vertical M7 straps of its grid,
0.544 um wide and 10.8 um apart for each net, with VDD and VSS alternating
5.4 um apart, from y = 2.151 to 302.139 um. Feed them from your M8 straps,
which run east to west across them, at a pitch of 21.6 um for each supply,
and connect at every crossing:

======  =============================  ================================  =========
supply  block's M7 straps (x, um)      chip's M8 straps (y, um)          crossings
======  =============================  ================================  =========
VDD     10.26 + 10.8 k, k = 0 to 19    5.4 + 21.6 k, k = 0 to 13         280
VSS     4.86 + 10.8 k, k = 0 to 19     16.2 + 21.6 k, k = 0 to 13        280
======  =============================  ================================  =========

The strap positions are those of the final DEF of run N20. Inside the
block the M7 straps join M6 and M5 straps at 5.4 um, and the M1 and M2
rails of every row. The grid is specified in the specification, section
Power grid.

The specification's limit on static IR drop is 3% of the supply on each
rail. The drop of the block and the drop of your grid add, so your grid
may use what the block leaves. The whole sign-off run on run N20 fed the
block at the crossings and read:

======  ====================  =================  ================================
rail    block's static drop   limit              left for the chip grid
======  ====================  =================  ================================
VDD     1.04% (7.2 mV)        3% (21 mV)         1.96% (13.8 mV)
VSS     1.19% (8.3 mV)        3% (21 mV)         1.81% (12.7 mV)
======  ====================  =================  ================================

That run took the power of the testbench's workload on the final netlist,
167.8 mW in rate_a at the typical corner, with the SRAMs at the figures
of the section below, and ideal supplies at the feed points. It fed each
supply at all 280 crossings. The worst VDD drop lay at
``u_core.g_band[0].u_band.u_table_a.u_macro`` (10.52, 233.376 um) and the worst VSS drop
at ``clkbuf_leaf_21__1955_`` (192.078, 71.82 um). Hold your grid's drop, from the supply to the feed points, within
the right-hand column at the block's power.

SRAM views
----------

The block's memories are the kit's placeholder SRAMs, used only through
the wrappers of the RTL:

==================  ================  =====  ==============  ================
wrapper             kit macro         count  size (um)       power assumed
==================  ================  =====  ==============  ================
``sram_256x64``     fakeram_256x64    4      16.72 x 42.0    1.5 mW each
``sram_64x256``     fakeram7_64x256   2      33.25 x 46.8    1.5 mW each
``sram_256x128``    fakeram_256x128   4      16.72 x 84.0    2.5 mW each
==================  ================  =====  ==============  ================

Each macro has one Liberty view, at the typical corner (0.7 V, 25 C). The
flow's settings give that same view to both its slow and its fast corner,
and the constraints of every mode derate the SRAMs' cell delays by 10%
(early 0.90, late 1.10) at every corner. Every path through an SRAM is
therefore an estimate, at SS and at FF alike. The power of each SRAM is
what its Liberty states plus the specification's figure in the table, so
the power and the IR drop above are estimates too. The macros have no
layout, so DRC and LVS saw only their LEF pins. When you put in the real
memories, time the SRAM paths again with their views at each corner, and
check the drop with their power.

Known issues
------------

Run N20 has the four issues below. The setup miss and the consumer top's
hold misses are open. The other two are behaviours of the design that the
interface specification states, which your software and your AXI master
must allow for.

Setup at SS in rate_a
~~~~~~~~~~~~~~~~~~~~~

The block misses setup at the slow corner in rate_a. The whole sign-off
run on run N20 read a worst slack of -25.7 ps against the period of
678.17 ps, at 1,520 of 58,005 endpoints and -14.03 ns in all. The flow's
final report on run N20 reads -29.2 ps and -24.4 ns, at the registers of
band 1's state rows. In the same run rate_b met setup by 106.0 ps,
and hold met by 6.2 ps at FF in every mode. The worst path of
that run runs from a decision register into a band's state row, with
616 ps of logic from the launching clock pin, all SLVT, so the logic
of the decision loop takes nearly the whole period. Rate A at
1,474.56 MHz is therefore not met at SS, 0.63 V and 100 C. The change that
closes the miss is a look-ahead of three clocks, which changes the
specification, the model, the testbench and the RTL together, and it is
not made.

Hold at the observation inputs in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-handoff-consumer`` times the committed views of run N20 in a
consumer top whose own registers meet the port budgets (``make checks``
at commit a0d8f3e). At FF in both rates it misses hold on the path into
``obs_in_valid`` by 42.0 ps, and on the paths into five ``obs_in_data``
pins by at most 0.9 ps (bits 251, 412, 425, 427 and 437). Every other
pin meets its budget at SS and FF, ``axi_awready`` included.

The consumer top launches ``obs_in_valid`` from a register on clk_fab at
the port, with no clock latency. On the views of run N19 that put its edge
at the pin about 75 ps before the mean clk_fab arrival from which the
specification's budget for the observation bus counts (560 ps outside,
minimum 0), while ``obs_in_data`` is launched at that mean arrival. The
views of runs N19 and N20 also hold ``obs_in_valid`` to a larger hold
check than those of run N18 (114.9 and 88.6 ps at FF, against 40.5 ps),
because the path from the pin to its register in the block is shorter.
Inside the block ``obs_in_valid`` meets hold against the block's own
constraints (+18.7 ps at FF on run N19).

The consumer top takes the mean clk_fab arrival as the middle of the
view's earliest and latest clk_fab tree paths, which is 122.2 ps at FF on
run N20 against 136.5 ps on run N19, while the hold checks at the five
``obs_in_data`` pins rose by 1 to 3 ps. These pins therefore lost 16 to
19 ps (``obs_in_data[437]`` +14.9 ps on N19's views, -0.9 ps on N20's).
The flow's final report of run N20 puts the mean arrival at the port
registers at 139.6 ps at FF, and inside the block every observation
register meets hold (worst +6.2 ps). When you time the chip with these
views, launch ``obs_in_valid`` with the clock latency of the data bits,
or give its path at least 42 ps more hold margin at FF than the budget
alone.

CARRIER write while the loop starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CARRIER write that takes effect while the loop starts, from the core
clock at which the loop reads its settings until STATUS.RUNNING rises, is
stored in the register but is not taken as a retune. The loop keeps the
positions that it read at the start until the next CARRIER write, switch
or start. Wait until STATUS.RUNNING reads 1 before you write CARRIER, or
write CARRIER again once it does.

AXI writes around an AXI reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A handshake can still complete at the first three rising edges of
clk_ctl_out that sample axi_aresetn low. A write whose last handshake
completes at the second or the third of them gets no response. At the
second edge the write still takes effect with its retune, switch or
capture command. At the third its register or the holding register is
written, but the command is dropped. A write to a memory window that is
still in progress at the third edge may or may not reach its memory. The
master cannot tell from the missing response whether such a write took
effect. Make your master drive no valid while axi_aresetn is low, or read
back after the reset every register that an open write may have met. The
interface specification, section AXI4-Lite slave, gives every case.

What sign-off did not check
---------------------------

Besides the open setup miss, the whole sign-off run on run N20 left the
items below unjudged, by its own notes and by the scope of its checks.
Those that matter to you are:

==========================  ================================================================
area                        not judged
==========================  ================================================================
timing views                the block's Liberty views against its layout, and the chip's
                            flat timing across the block's boundary
SRAMs                       their timing beyond the typical view with its 10% derate, their
                            power beyond the assumed figures, and their layout
scan                        equivalence with ``scan_en`` or ``test_mode`` high, the scan
                            outputs, crossings in shift mode, and timing of the capture
                            with ``test_mode`` high and ``scan_en`` low, which no mode
                            times
crossings                   Gray coding, pulse widths, data stability, reconvergence and
                            reset-domain crossings, which are left to the testbench
equivalence                 glitches, delays and the power-up state
power and drop              glitch power, current density and dynamic drop. The drop is
                            static, with ideal supplies at the feed points
DRC                         all but 137 of the die's 682 windows, and 89,089 markers of 14
                            rules that stock ASAP7 blocks also break. ASAP7 has no sign-off
                            deck, so the flow's deck ran
LVS                         devices, because ASAP7 has no LVS deck and only the GDS's metal
                            and vias were traced to the cells' pins
antennas                    all, since ASAP7 has no antenna rules
routing                     spacing of nets with a non-default rule beyond the LEF's
electrical                  fanout, which neither Liberty nor the SDC limits
parasitics                  corner spread, since one set of RC rules serves SS and FF
resets                      a port budget for core_rst_n, axi_aresetn and fab_rst_n, which
                            are bounded by their maximum delay alone
shift exceptions            the three dropped hold checks of shift mode, which the
                            project's check ``check-shift-exceptions`` proves (passed on
                            the final layout of run N20)
power domains               UPF, since the block has one supply domain
==========================  ================================================================

The project's checks cover part of the rest (``make checks`` at commit
a0d8f3e). On run N20 the clock check passes all ten figures in both rates
(specification, section Clock trees). The scan shift simulation shifts
all 32 chains correctly through the hand-off netlist of run N20, with
1,592 bits checked, and the consumer top misses hold at ``obs_in_valid``
and five ``obs_in_data`` pins (section Known issues). ``signoff/pending``
lists each of these misses with its figure.
