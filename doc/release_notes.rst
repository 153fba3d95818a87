Release notes
=============

Release 1.0
-----------

Release 1.0 of Canastero-DSM is commit f8ed4f2. It is the
two-band block (NUM_BANDS 2) on ASAP7, flat, with 10 SRAMs, laid out as
run N18 and judged by the whole sign-off run on that layout. It is **not
signed off**. The run reads:

.. code-block:: text

   SIGNOFF OPEN canastero_dsm (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

That is the whole sign-off run on run N18, ``signoff run --record -j 4``
on a clean checkout of commit 7ca718f, which has the same flow inputs and
views as the release. The release run itself, ``signoff run --release``
on a clean checkout of the release, has not been made yet. Since the
release bars fail any open item, it cannot pass while setup stays open.

Views
-----

``make handoff`` builds the views from the final database, and ``make
views`` copies the committed kinds into ``views/``. The integration notes
say how to read them.

====================================  ==========================================
view                                  where
====================================  ==========================================
abstract (LEF)                        ``views/canastero_dsm.lef``
Liberty, rate_a and rate_b, SS, FF    ``views/canastero_dsm_<mode>_<corner>.lib``
SDC, rate_a, rate_b and shift         ``views/canastero_dsm.<mode>.sdc``
GDS                                   ``build/flow/handoff/canastero_dsm.gds``
final netlist                         ``build/flow/handoff/canastero_dsm.v``
SPEF, SS and FF                       ``build/flow/handoff/canastero_dsm_<corner>.spef``
====================================  ==========================================

The GDS, netlist and SPEF of the release are too large for the
repository. They were built by ``make handoff`` at commit f55d41d, with
these SHA-256 sums (``build/flow/reports/handoff.txt``):

.. code-block:: text

   5dd9665d1d34075756182713d5183dcadcab2f70aa411d75ed610d0c220edf9b  canastero_dsm.gds
   ef1049482f2f9b9654d4797e76021e09f8e48cad93569fd032b4d0fd607fd7e0  canastero_dsm.v
   ba82fff28640eaeb479179ec8cf208f94cef4f2166efedb8ed36903b03a31401  canastero_dsm_ff.spef
   ba82fff28640eaeb479179ec8cf208f94cef4f2166efedb8ed36903b03a31401  canastero_dsm_ss.spef

The GDS records the time it was written, so a rebuild of the same layout
gives another sum for it. The two SPEF files hold one extraction, since
the kit has one set of extraction rules.

Results
-------

=====================================  ==============  ======================================
result                                 limit           release 1.0
=====================================  ==============  ======================================
narrowest clk_core high and low phase  339 ps          339 ps and 339 ps in every switch run
valid output after a rate switch       64 core clocks  35, restored from the snapshot slot
latency, sample to output              14 core clocks  10
latency, decision loop                 4 core clocks   4
setup at SS, rate_a                    met             -48.3 ps, missed
setup at SS, rate_b                    met             +83.3 ps
hold at FF                             met             +6.1 ps
static IR drop                         3% per rail     1.05% VDD, 1.86% VSS
=====================================  ==============  ======================================

The switch, latency and reset results are in the run record "Release 1.0
results" and the sign-off figures in the run record "Closing by class at
two bands", section The whole sign-off run on N18.

In release 1.0 the reset runs' torn coefficient write is the one system
simulation that fails, and its CI passed it only as a listed miss.

Open items and known issues
---------------------------

- Setup misses at SS in rate_a by 48.3 ps at 1,026 of 58,000
  endpoints. The decisions into the band rows take 669 ps of logic, all
  SLVT, from the launching clock pin. The flow and RTL changes tried
  on two bands are in the run record "Closing by class at two bands". The
  look-ahead of three clocks, which the design review accepted with a
  gate, gives the loop's logic a second clock and is not made.
- A core reset that falls 0 or 1 core clocks after the AXI slave takes
  the address of a coefficient write's second half leaves the table word
  as the new high half over a zero low half. In release 1.0, rewrite the
  coefficient tables after a core reset that may have met a write, or
  hold ``core_rst_n`` off while a coefficient write is open. The RTL
  mends this fault from commit 760b277 on, with three more that the
  system simulations found after the release: a restart due just before
  a rate switch, the last block's event at a stop, and the AXI slave's
  responses and readies at a core reset (run record "Run N19, the mended
  RTL"). No release holds the mends yet.
- A capture arm whose write's edge is the edge at which CTRL.CAPTURE_ARM
  clears sets the bit again without starting a capture, and every later
  arm is ignored until a core reset. In release 1.0, write bit 2 of CTRL
  as 0 unless you mean to arm, and arm again only once CTRL.CAPTURE_ARM
  reads 0. The RTL mends this from commit b13acb4 on (run record "Run
  N20, the AXI reset at power-up and the capture arm"), and no release
  holds the mend yet.
- A CARRIER write during the loop's start is taken as no retune, and a
  write whose last handshake completes around ``axi_aresetn`` alone can
  be dropped without a response. The interface specification states both.
- The SRAM views are typical only. Every path through an SRAM is an
  estimate.
- Routing to the abstract's pins is checked on 14 signal pins
  (``check-handoff-route``), not on the supply straps or a whole bus.

Rebuilding the release
----------------------

``make signoff`` on a clean checkout rebuilds every stage from the RTL,
writes the views and runs the whole sign-off and the project's checks.
Add ``SIGNOFF_FLAGS=--release`` for the release bars. The flow of run N18
took 30 minutes on 8 threads (1,811 s over its stages) and the whole sign-off run 3 h 05 min
on 4 cores. A timed ``make signoff`` from a clean checkout has not been
made yet, so its time is not recorded. Since the GDS records the time it
was written, a rebuilt GDS has another sum.
