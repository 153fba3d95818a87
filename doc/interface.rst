Canastero-DSM interface
=======================

This document gives every port, register and memory window of
``canastero_dsm`` as seen from outside, and the outcome wherever two
requests can meet on one address or resource. Times and sizes that you
need for verification are given here once.

Ports
-----

==================  =====  =======  ===========  ==========================================
port                dir    width    clock        function
==================  =====  =======  ===========  ==========================================
clk_a               in     1        -            rate A source, 1,474.56 MHz
clk_b               in     1        -            rate B source, 1,228.80 MHz
clk_fab             in     1        -            observation bus clock, 983.04 MHz
scan_clk            in     1        -            scan shift clock, 100 MHz
core_rst_n          in     1        async        core reset, active low
axi_aresetn         in     1        async        AXI slave reset, active low
fab_rst_n           in     1        async        observation reset, active low
test_mode           in     1        static       1 selects scan_clk for every tree
scan_en             in     1        scan_clk     scan shift enable
scan_in             in     32       scan_clk     scan chain inputs
scan_out            out    32       scan_clk     scan chain outputs
clk_smp_out         out    1        -            forwarded clk_core for the front end (north)
smp_valid           in     1        clk_smp_out  sample block valid
smp_ready           out    1        clk_smp_out  sample block accepted when high with valid
smp_data            in     64       clk_smp_out  four samples, sample 0 in bits 15:0
clk_ser_out         out    1        -            forwarded clk_core for the serializer (south)
ser_valid           out    1        clk_ser_out  output word valid
ser_data            out    4        clk_ser_out  decisions, bit j for sample j, 1 is +1
clk_ctl_out         out    1        -            forwarded clk_ctl for AXI4-Lite
axi_awvalid         in     1        clk_ctl_out  write address valid
axi_awready         out    1        clk_ctl_out  write address ready
axi_awaddr          in     16       clk_ctl_out  write byte address
axi_awprot          in     3        clk_ctl_out  ignored
axi_wvalid          in     1        clk_ctl_out  write data valid
axi_wready          out    1        clk_ctl_out  write data ready
axi_wdata           in     32       clk_ctl_out  write data
axi_wstrb           in     4        clk_ctl_out  byte strobes (see below)
axi_bvalid          out    1        clk_ctl_out  write response valid
axi_bready          in     1        clk_ctl_out  write response ready
axi_bresp           out    2        clk_ctl_out  OKAY (0) or SLVERR (2)
axi_arvalid         in     1        clk_ctl_out  read address valid
axi_arready         out    1        clk_ctl_out  read address ready
axi_araddr          in     16       clk_ctl_out  read byte address
axi_arprot          in     3        clk_ctl_out  ignored
axi_rvalid          out    1        clk_ctl_out  read data valid
axi_rready          in     1        clk_ctl_out  read data ready
axi_rdata           out    32       clk_ctl_out  read data
axi_rresp           out    2        clk_ctl_out  OKAY (0) or SLVERR (2)
irq                 out    1        clk_ctl_out  interrupt, any enabled flag, one cycle later
obs_in_valid        in     1        clk_fab      observation word valid
obs_in_data         in     512      clk_fab      observation word
obs_out_valid       out    1        clk_fab      observation word valid, two clocks later
obs_out_data        out    512      clk_fab      observation word, two clocks later
==================  =====  =======  ===========  ==========================================

The sample port transfers a block in every clock in which ``smp_valid``
and ``smp_ready`` are both high. ``smp_ready`` is high while the loop runs
and the input stage is not stopped for a rate switch, and does not depend
on ``smp_valid``. While the loop runs, a clock without a transfer gives a
zero block (the specification, section Input stage).

``ser_valid`` is high in every clock that carries a block's decisions. The
decisions of the block accepted at the port in clock ``t`` appear on
``ser_data`` nine clocks later while the loop runs without a restart.

``test_mode`` and ``scan_en`` are static in functional use, both low. With
both high, ``scan_in[i]`` feeds scan chain ``i`` and ``scan_out[i]`` gives
its last flop, one bit at each rising edge of scan_clk. Every scan flop
inverts the bit that it shifts, so a bit leaves a chain of an odd count
of flops inverted. The integration notes, section Scan, list the chains.

The observation bus has no back-pressure. ``obs_out_*`` repeat
``obs_in_*`` two clk_fab cycles later. fab_rst_n is synchronized in two
clk_fab stages, so ``obs_out_valid`` is low from the third rising edge of
clk_fab after fab_rst_n falls. Words presented from the second rising
edge after fab_rst_n falls up to the second rising edge after it rises are
dropped, and the first word that passes is the one presented at the third
rising edge after the rise. A word taken before the reset can still appear
at the first two edges after fab_rst_n falls. The data bits are not reset,
and ``obs_out_data`` repeats ``obs_in_data`` whether or not a word is valid.

AXI4-Lite slave
---------------

The slave takes one transfer at a time. In each idle cycle it looks for a
read first, so when a read and a write are both waiting, the read goes
first, and a master that always keeps a read waiting holds its writes
off. A write starts when ``axi_awvalid`` or ``axi_wvalid`` is high. The
slave raises ``axi_awready`` and ``axi_wready`` together in the next cycle,
and takes the address and the data in either order or together.
Each ready output stays high until its own handshake. Addresses are word
addresses, so bits 1:0 are ignored, and so are ``axi_awprot`` and
``axi_arprot``.

=======================  ==================================================================
access                   timing at the ports, in cycles of clk_ctl_out
=======================  ==================================================================
register read            ``axi_arready`` rises in the cycle after the slave sees
                         ``axi_arvalid``, and ``axi_rvalid`` with the data one cycle after
                         the address handshake
register write           ``axi_bvalid`` rises one cycle after the later of the address and
                         data handshakes, at the edge at which the write takes effect
memory window access     as a register access, with the memory's own handshake between,
                         which takes a few cycles more and waits while the unit that owns
                         the memory uses it
=======================  ==================================================================

A write takes effect at the rising edge of clk_ctl that ends the cycle
after both its address and its data were accepted, which is called the
write's edge below. Writes with ``axi_wstrb`` other than ``4'b1111`` write
nothing and get SLVERR. An address outside the map and a write to a
read-only register or window give SLVERR and leave every register
unchanged. Every location that can be written can also be read.

Every AXI output, ``irq`` included, comes straight from a register on
clk_ctl. The slave drops its ready outputs at the edge at which it first
sees a reset, and a handshake that completes at that edge is still taken.

When axi_aresetn falls, the edges below are the rising edges of
clk_ctl_out that sample it low, counted from the first. A handshake of any
channel can still complete at the third edge, and none completes after
it. A response that is waiting at the third edge is withdrawn there unless
it is taken at that edge, and ``axi_bvalid`` and ``axi_rvalid`` stay low
from that edge while axi_aresetn is low, also in a core reset that stops
clk_ctl_out. A transfer whose last handshake completes at the second or
third edge gets no response. The registers keep their values, except for
register writes that were already accepted:

=============================  =================================================================
last handshake of the write    outcome
=============================  =================================================================
before the first edge          the write takes effect as usual
at the first edge              the write takes effect, with its retune, switch or capture
                               command, and its response is offered for one cycle
at the second edge             the write takes effect with its command, and gets no response
at the third edge              the register or the holding register is written, but its
                               command is dropped, and it gets no response
=============================  =================================================================

A write to a memory window that is still in progress at the third edge
gets no response and may or may not reach its memory, and one accepted at
the third edge does not reach it. A CTRL write with CAPTURE_ARM whose last
handshake completes at the third edge writes RUN and DITHER, but neither
sets CTRL.CAPTURE_ARM nor starts a capture. A master that drives no valid
while axi_aresetn is low never meets these cases.

After axi_aresetn rises, the first handshake can complete at the fifth
rising edge of clk_ctl_out that samples it high.

A core reset reaches the slave at a rising edge of clk_ctl_out that comes
with the fourth rising edge of clk_core after core_rst_n falls, or with the
fifth when the fall comes too close to an edge to be synchronized at once.
``smp_ready`` falls one core clock before that edge, at which the reset
clears the loop. The slave lowers its ready outputs at that edge, and a
handshake can still complete there. The next rising edge of clk_ctl_out,
two core clocks later, clears the registers, and clk_ctl_out then stops
low, or later while an AXI reset clears the channels (the specification,
section clk_ctl divider). The core reset alone leaves the AXI channels as
they are, so a transfer whose handshakes completed is answered, during the
reset or after it, and a response stays valid until it is taken. A write
whose last handshake completed at the edge that the reset reaches or at the
edge before it takes no effect. A write to a memory window accepted earlier
may or may not reach its memory, so a core reset around a write to half 1
of a coefficient word leaves the old word or the new one, and the old one
where the handshakes of half 1 complete at either of those two edges. After
core_rst_n rises, clk_ctl_out starts again, and the first handshake can
complete at its eleventh rising edge, about 25 core clocks after core_rst_n
rises.

Registers
~~~~~~~~~

==========  ================  ======  ===========  ==========================================
address     name              access  reset        fields
==========  ================  ======  ===========  ==========================================
0x0000      ID                RO      0x434401nn   bits 31:8 0x434401, bits 7:0 NUM_BANDS
0x0004      CTRL              RW      0            0 RUN, 1 DITHER, 2 CAPTURE_ARM
0x0008      STATUS            RO      0            0 RUNNING, 1 RATE (0 A, 1 B), 2 RAMP_BUSY,
                                                   3 SWITCH_BUSY, 4 SAME_RATE, 5 CAPTURE_BUSY
0x000C      IRQ_STATUS        W1C     0            0 SATURATION, 1 SWITCH_DONE, 2 CAPTURE_DONE,
                                                   3 RAMP_DONE, 4 UNDERRUN
0x0010      IRQ_ENABLE        RW      0            same bits as IRQ_STATUS
0x0014      GAIN              RW      0x8000       15:0 input gain, unsigned Q1.15
0x0018      R2                RW      0x3FFC       15:0 pole radius squared, signed Q2.14
0x001C      YLIMIT            RW      0x80000      23:0 saturation limit of abs(Y), 17 fraction bits
0x0020      SWITCH            RW      0            0 target rate, and a write starts a switch
0x0024      PLAN              RW      0            3:0 plan at rate A, 7:4 plan at rate B
0x0028      BAND_EN           RW      all ones     NUM_BANDS-1:0 band enables
0x002C      SAT_COUNT         RO      0            15:0 saturation events, saturating
0x0030      UNDERRUN_COUNT    RO      0            31:0 zero blocks, saturating
0x0034      CAP_LENGTH        RW      0x3FF        9:0 entries to capture, minus one
0x0038      CAP_COUNT         RO      0            10:0 entries captured
0x003C      SLOT_VALID        RO      0            15:0 rate A slots, 31:16 rate B slots
0x0040+4b   CARRIER[b]        RW      0            7:0 position at rate A, 15:8 at rate B
==========  ================  ======  ===========  ==========================================

``b`` runs from 0 to NUM_BANDS-1, and the block of this release has
NUM_BANDS 2, so ID reads 0x43440102. Bits that the table does not name
read 0, and writes to them are ignored. Only a core reset sets the
registers to the values of the table. axi_aresetn leaves them as they are.

Every CTRL write sets RUN and DITHER from its bits 0 and 1. CTRL reads
back the RUN written at once, and only the loop's use of RUN is held
during a switch. A 1 in bit 2 arms a capture, and a 0 in bit 2 neither
arms nor stops one.

A write to CARRIER[b] while the loop runs requests a retune of band ``b``
to the position in the running rate's field. The whole word is written,
so every such write counts. STATUS.RAMP_BUSY is high from a request, one
that waits for a switch included, until its ramp ends. A SWITCH write
stores its target even when it starts no switch, so SWITCH reads the last
target written.

IRQ_STATUS collects events. A write of 1 to a bit clears it, and an event
in the same cycle sets it again. ``irq`` follows the OR of the bits that
IRQ_ENABLE enables, one clk_ctl cycle later. axi_aresetn clears none of
IRQ_STATUS, IRQ_ENABLE and ``irq``.

The counters are read-only, so a write to one is an error. SAT_COUNT and
UNDERRUN_COUNT clear at a core reset and at each start of the loop, and
CAP_COUNT at a core reset and at the start of each capture.

A read of STATUS, SAT_COUNT, UNDERRUN_COUNT, CAP_COUNT or SLOT_VALID
returns the values that the core registered at the rising edge of clk_core
two core clocks before the rising edge of clk_ctl_out at which the slave
registers the read data. An event that the core registers at a rising edge
of clk_core sets its flag in IRQ_STATUS at the first rising edge of
clk_ctl_out that comes two or more core clocks later.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

The rules below count from the write's edge. The loop reads each setting
at the points that the table gives, so a change at any other time waits
for the next such point. The loop starts by reading its settings in the
core clock that ends three core clocks after the edge of the write that
sets CTRL.RUN, and it runs once STATUS.RUNNING reads 1. STATUS.RUNNING
rises one core clock before ``smp_ready``.

==================  ==========================================================
setting             read by the loop
==================  ==========================================================
GAIN, R2, BAND_EN   at each start of the loop, and when a switch starts its
                    preparation (a few core clocks after the SWITCH write, or
                    when the ramp that holds the switch ends)
CTRL.DITHER         at each start of the loop, from the write that sets RUN
CARRIER[b]          at each start, when a switch starts its preparation (the
                    target rate's positions and their table words), and at
                    each write while the loop runs, which requests a retune
                    (the specification, section Retune and ramp). A write
                    while the loop starts is not read until the next start,
                    switch or CARRIER write
YLIMIT              in every block, the value in force one core clock before
                    the block's Y is compared
PLAN                during a switch, when the slot is saved and when it is
                    restored. A PLAN write from the SWITCH write until
                    SWITCH_BUSY falls may or may not act on that switch
CAP_LENGTH          when a capture starts
==================  ==========================================================

Setting CTRL.RUN from 0 to 1 starts the loop with a cold start at block 0
and with the enabled bands of BAND_EN. ``smp_ready`` rises once the
coefficient sets are read and expanded, at most 982 core clocks after the
write's edge. A rate switch of a running loop prepares its sets in the
same way, so ``smp_ready`` falls at most 983 core clocks after the SWITCH
write's edge, or after STATUS.RAMP_BUSY falls when the switch waits for a
ramp.

Clearing CTRL.RUN stops the loop at once. ``smp_ready`` falls three core
clocks after the write's edge and ``ser_valid`` one core clock later. The
blocks still in the loop give no output words. These are at most the last
nine blocks that the port accepted. A stop requested during a switch
waits until the switch ends, as the contention table says.

Setting CTRL.CAPTURE_ARM starts a capture. The capture begins with the
first valid word that the serializer port registers at or after the first
rising edge of clk_core that follows the write's edge. CTRL.CAPTURE_ARM
clears at the first rising edge of clk_ctl_out that comes three or more
core clocks after the serializer port registers the capture's last word,
so three or four core clocks after it. An arm whose write's edge comes
after that edge starts a new capture. A write sets CTRL.CAPTURE_ARM only
when its arm starts a capture. A read-modify-write of CTRL copies a set
CAPTURE_ARM and can then start another capture, so write bit 2 as 0 unless
you mean to arm.

Memory windows
~~~~~~~~~~~~~~

===============  ======  ======================================================
address          access  contents
===============  ======  ======================================================
0x2000-0x6FFF    RW      coefficient tables at ``0x2000 + 0x1000 b + 0x800
                         bank + 8 word + 4 half``, half 0 being bits 31:0 of
                         the word
0x8000-0xBFFF    RO      capture buffer at ``0x8000 + 16 entry + 4 lane``, lane
                         0 being bits 31:0 of the entry
0xC000-0xCFFF    RO      snapshot memories at ``0xC000 + 0x800 rate + 32 word +
                         4 lane``, lane 0 being bits 31:0 of the 256-bit word
===============  ======  ======================================================

A write of half 0 of a coefficient word goes to a holding register. A write
of half 1 writes the memory word with half 1 and the holding register. The
holding register is common to every table, so half 1 joins whatever half 0
was written last to any table. A core reset clears the holding register to
0 at the rising edge of clk_ctl_out at which it clears the registers. A
read of either half reads the memory word. Tables of bands at or above
NUM_BANDS are outside the map, so at two bands the tables end at 0x3FFF.

No memory is cleared at reset. The tables must be written before the loop
starts, and capture entries beyond CAP_COUNT and snapshot slots whose bit
in SLOT_VALID is 0 hold data of earlier use, or unknown data after
power-up.

Contention
----------

================================================  ======================================================
requests that meet                                outcome
================================================  ======================================================
AXI read and AXI write waiting in one idle cycle  the read is served first
of the slave
AXI write to a coefficient word and the           the unit's read is served first and the write lands
coefficient unit's read of that table in one      one or more core clocks later, so the unit reads the
core clock                                        old word
AXI read of a coefficient table and the unit's    the unit first, and the AXI read waits
read
AXI read of the capture buffer and a capture      the capture write first, and the AXI read waits and
write                                             returns the memory word at the time of its read
AXI read of a snapshot memory and a save or       the snapshot unit first, and the AXI read waits and
restore                                           returns the memory word at the time of its read
two CARRIER writes to one band during a ramp      the later target replaces the earlier one, and the
                                                  ramp goes on from the live coefficients
CARRIER write while the loop starts               the position is stored, and the loop keeps the one it
                                                  read at the start
CARRIER write from the start of a switch's        the position is stored at once, and the request counts
preparation to the end of the switch              in the period in which the switch ends, with the new
                                                  rate's position
CARRIER write while a switch waits for a ramp     a request of its own, and the switch also waits for
                                                  its ramp
SWITCH write during a retune or ramp              the switch starts its preparation when the ramp ends
SWITCH write during a switch                      ignored, though SWITCH keeps the value written and
                                                  STATUS.SWITCH_BUSY is high
SWITCH write to the running rate                  nothing happens, and STATUS.SAME_RATE is set until the
                                                  next SWITCH write that is taken
SWITCH write while the loop starts or stops       the switch waits until the loop runs or has stopped
CTRL.RUN cleared during a switch                  the switch completes, then the loop stops
CTRL.RUN cleared while a switch waits for a ramp  the ramp ends, the switch completes, then the loop
                                                  stops
CTRL.RUN set during a switch of a stopped loop    the switch completes, then the loop starts at the new
                                                  rate
CTRL.RUN cleared during a ramp                    the loop stops and drops the ramp, and the next start
                                                  reads the CARRIER positions
CTRL.RUN cleared while the loop starts            the loop finishes reading its sets and stays stopped
W1C write to IRQ_STATUS in the cycle a flag sets  the flag stays set
saturation event and a ramp swap on one block     both act, so the swap takes effect and the loop
                                                  restarts 8 blocks later
capture arm whose write's edge comes before the   ignored, while the same write still sets RUN and
edge at which CTRL.CAPTURE_ARM clears             DITHER
capture arm whose write's edge is the edge at     starts a new capture at once, and CTRL.CAPTURE_ARM
which CTRL.CAPTURE_ARM clears                     stays set until that capture ends
================================================  ======================================================

Order between the coefficient unit and AXI on one table is free in every
other case, because each access is atomic on the memory word. The
reset cases are given in the section AXI4-Lite slave above.
