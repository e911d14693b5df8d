Integration notes
=================

bobbio-ec is delivered as a hard block with a core of 273 x 182 um, three
coding lanes and two supply rails, VDD and the switched VDD_AV1, on a common
VSS. You place it with its west edge towards the transform stage, which drives
the syntax-element inputs, and its east edge towards the stream writer, which
takes the bitstream outputs. Configuration, clocks, resets, power control and
test come in on the south edge. With ``bs_ready`` high, the three lanes sustain
2.7 Gbin/s of one-regular-bin words and 1.35 Gsymbol/s of AV1 symbols at 900
MHz. Everything that you can observe at the ports is specified in the
`Interface specification <interface.rst>`__, and the derivation of the sizes
and budgets below is in the `Implementation plan <plan.rst>`__.

Ports
-----

``L`` is ``NUM_LANES`` (3). Lane i's pins on the west and east edges sit
within lane row i, which is 60.67 um high, with lane 0 southmost.

=====================  =============================================  ======  ============  ================
Interface              Ports                                          Side    Clock         Outside budget
=====================  =============================================  ======  ============  ================
syntax-element input   ``se_valid`` (L), ``se_ready`` (L),            west    clk           445 ps
                       ``se_data`` (40 L)
bitstream output       ``bs_valid``, ``bs_ready``, ``bs_last``        east    clk           500 ps
                       (L each), ``bs_data`` (64 L),
                       ``bs_bytes`` (4 L)
ring input             ``ring_in`` (8), ``ring_in_valid``,            south   ring_clk      5 ns
                       ``ring_in_ready``
ring output            ``ring_out`` (8), ``ring_out_valid``,          south   ring_clk      5 ns
                       ``ring_out_ready``
clocks and resets      ``clk``, ``rst_n``, ``ring_clk``,              south
                       ``ring_rst_n``
AV1 power control      ``pwr_av1_iso`` (in), ``pwr_av1_idle`` (out)   south   asynchronous
test                   ``scan_en``, ``test_mode``, ``scan_in`` and    south   clk or
                       ``scan_out`` (2L+1 = 7 each)                           ring_clk
=====================  =============================================  ======  ============  ================

The outside budget is the part of the clock period that your logic and wires
may use, in both directions. Every output of the syntax-element, bitstream and
ring interfaces leaves straight from a flop, and so does ``pwr_av1_idle``.

Clocks
------

``clk`` is the core clock at 900 MHz and ``ring_clk`` the configuration clock
at 100 MHz. The two are asynchronous, and every crossing between them is
synchronized inside the block, so you need no phase relation between them.
In scan mode both shift at 100 MHz. The block builds its own clock trees from
the two clock pins. The arcs of the Liberty view include the clock latency
inside the block, so that your clock tree can balance the neighbouring flops
of the transform stage and the stream writer against it.

Both clocks must run whenever their reset is asserted, because the flops take
their reset synchronously.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through synchronizers in the block. Each must last at least four
cycles of its own clock.

==========================  ======================================================================
Event                       What you do and what you see
==========================  ======================================================================
power-on                    Assert both resets together for at least four ``ring_clk`` cycles
                            (40 ns) with both clocks running. The lanes start with the default
                            configuration (H.264), the core loads it by itself, and ``se_ready``
                            rises when the load is complete. Load the contexts and CDFs before
                            use, because no reset clears the memories.
``rst_n`` alone             Every lane is flushed, and the partial slice or tile in flight is
                            discarded without a partial word. Resend from the start of that slice
                            or tile, with its context loads. The ring registers keep their
                            values, and the core reloads them before ``se_ready`` rises.
``ring_rst_n`` alone        The lanes keep coding on their active configuration, and the ring
                            registers return to their reset values. Write CONFIG again before the
                            next load or core reset, or the lanes will then take the default
                            format. A load already in progress completes first.
==========================  ======================================================================

Keep ``scan_en`` and ``test_mode`` low in functional operation. ``test_mode``
bypasses the reset synchronizers.

Configuration over the ring
---------------------------

bobbio-ec is node 0 on a ring of 8-bit valid and ready links, and it passes
packets for other nodes unchanged. A packet is four bytes: a header, a
register address and two data bytes, low byte first. Header bit 7 selects a
write, bit 6 is set by the node that served the packet, and bits 3 to 0 give
the node number. Your ring master sees every packet come back on the far end
of the ring, with the read data filled in.

To change the format:

1. Finish every slice or tile with TERM and wait until STATUS bit 2 (every
   lane idle) reads 1. The core takes a new configuration only while every
   lane is idle.
2. Write the format to CONFIG.
3. Write 1 to CONTROL bit 0 to request the load.
4. Read CONTROL until bit 0 reads 0, then read ACTIVE to confirm the format.
5. Send the context or CDF loads of the new format, then its traffic.

For example, selecting HEVC:

=====================  ========  ========  ======  ======  ======================
Packet                 Header    Address   Low     High    Returns with header
=====================  ========  ========  ======  ======  ======================
write CONFIG = 1       0x80      0x01      0x01    0x00    0xC0
write CONTROL = 1      0x80      0x02      0x01    0x00    0xC0
read CONTROL           0x00      0x02      0x00    0x00    0x40, LOAD in bit 0
read ACTIVE            0x00      0x04      0x00    0x00    0x40, format in [1:0]
=====================  ========  ========  ======  ======  ======================

A write to CONFIG during a load takes effect at the next load. STATUS and
ACTIVE are synchronized copies of core signals and can lag them by a few
``ring_clk`` cycles.

AV1 power sequencing
--------------------

VDD_AV1 feeds the AV1 coders and their CDF stores. Your board regulator
switches it under the SoC power controller, which drives ``pwr_av1_iso`` and
reads ``pwr_av1_idle``. ``pwr_av1_iso`` drives the clamps directly, so it must
be glitch-free, and it must be high whenever VDD_AV1 is off or ramping,
power-on included. Synchronize ``pwr_av1_idle`` into the controller's clock.

==========  ====================================================================================
Sequence    Steps
==========  ====================================================================================
power-down  Load a format other than AV1 over the ring. Wait until ``pwr_av1_idle`` is high,
            which it is only while the active format is not AV1 and no AV1 command is in
            flight. Assert ``pwr_av1_iso``, then switch VDD_AV1 off. Keep the format other than
            AV1 until the next power-up has finished.
power-up    Switch VDD_AV1 on with ``pwr_av1_iso`` still high, and keep it high for at least
            16 ``clk`` cycles after the rail is stable. Release ``pwr_av1_iso``, select AV1 over
            the ring and load the CDFs before the next tile.
==========  ====================================================================================

The CDF stores lose their contents when VDD_AV1 is off. An AV1 command sent to
a lane in AV1 format while isolation is high is not accepted and stalls the
lane, and STATUS bit 3 records it until you write 1 to clear it.

What the block expects of the SoC
---------------------------------

=====================  ==============================================================================
Item                   Expectation
=====================  ==============================================================================
input drivers          ``BUFx2_ASAP7_75t_R`` or stronger on every input.
output loads           At most 4 fF on the west and ring outputs, and 8 fF on the east outputs.
timing                 Your logic on each interface within its outside budget, at SS for setup and
                       FF for hold. ``pwr_av1_iso`` and ``pwr_av1_idle`` are asynchronous.
rails                  VDD, VDD_AV1 and VSS. VDD_AV1 must be at the VDD voltage when it is on,
                       because the block has no level shifters. VSS is joined inside the block.
bumps                  A 50 um grid over the core, with columns at x = 20, 70, 120, 170, 220 and
                       270 um and rows at y = 25, 75, 125 and 175 um. The four columns over the
                       AV1 region (x from 60 to 232 um) carry VDD_AV1 and VSS, and the columns at
                       x = 20 and 270 um VDD and VSS. Each rail is fed only from its own bumps.
IR budget              The block uses up to 3% of the supply inside its own grid at 1.25 times its
                       AV1 full load. The drops of your package and chip grid add to it and must
                       fit the rest of the chip budget.
routing                No chip routing over the block, which uses M1 to M9.
=====================  ==============================================================================

Hand-off views
--------------

The views are written from the final database, which is the routed design
after the timing ECO described below. ``make handoff`` builds the flow as far
as needed and writes every view into ``build/flow/handoff/``. Each view also
has a target of its own, which reads the final database as it stands. The
targets were run on the final database of run 5, which is not signed off,
so those views serve integration trials only.

=============  ==========================  ========================================  ==================
View           File                        Content                                   Target
=============  ==========================  ========================================  ==================
GDS            ``bobbio_ec.gds``           layout for chip assembly                  ``handoff-gds``
LEF            ``bobbio_ec.lef``           abstract with pins and power pins, every  ``handoff-lef``
                                           used layer obstructed over the block
Liberty        ``bobbio_ec_slow.lib``,     timing model for each corner, extracted   ``handoff-liberty``
               ``bobbio_ec_typical.lib``,  from the routed design
               ``bobbio_ec_fast.lib``
netlist        ``bobbio_ec.v``             logic cells only, for simulation and      ``handoff-netlist``
                                           equivalence
netlist        ``bobbio_ec_power.v``       every cell with its supply pins, taps     ``handoff-netlist``
                                           and fill included, for LVS
SPEF           ``bobbio_ec.spef``          extracted parasitics                      ``handoff-spef``
SDC            ``bobbio_ec_func.sdc``,     constraints by mode                       ``handoff-sdc``
               ``bobbio_ec_scan.sdc``
UPF            ``upf/``                    power intent, in the repository
=============  ==========================  ========================================  ==================

Each Liberty model is written in an OpenROAD session that holds only its own
corner, because a session with several corners gives every model the slow
corner's clock-to-output. The models are written without the input driving
cell of the functional constraints, so that your own drivers are not counted
twice, and they include the clock latency inside the block. The kit has one
set of extraction rules, so the one SPEF file serves every corner. The SDC
files are written from the final database with every value resolved, so the
port delays refer to the registers' mean clock arrival as built and need none
of the sign-off helpers that the constraint files in ``constraints/`` read.

Every timing arc that involves a memory rests on the kit's typical-only memory
views with a 10% derate, and all memory power on fixed estimates of 3.0 mW
per CDF store and 1.5 mW per context store. Treat those figures as estimates.
Whether the block is signed off, and the measured results, are stated in the
README.

Timing ECO and sign-off run
---------------------------

``make eco`` runs after ``make final`` and repairs the setup and hold
violations that remain on the routed design. It reads the final database
with extracted parasitics at both corners. If nothing fails, it reports
"nothing to do" and passes the database through unchanged. Otherwise it
removes the fill and every signal wire, repairs timing against the global
route, legalizes through the AV1 fence hook, and routes every signal net
again. The ECO writes into ``build/flow/eco/``, and the stock final report
and GDS steps then write the ``6_final`` files there. The results of
``make final`` stay as they were built.

``make signoff`` runs every step from a clean checkout and prints a summary
with one line for each step. It exits with an error if any step fails, but it
runs them all.

=================  ==============================================================================
Step               What it runs
=================  ==============================================================================
flow               ``make eco``: the flow to GDS and the timing ECO
handoff            every hand-off view
signoff-run        ``signoff run signoff/bobbio_ec.toml`` on the ECO's results, which passes only
                   on SIGNOFF PASS
check-routed       ``scripts/check_floorplan.py --routed``: utilization, keep-outs, pin sides,
                   macro orientation, signal wires on M2 to M7, supply straps on M8 and M9 with
                   cell rails on M1 and M2, and the rail of every cell, tap and fill cell by its
                   position inside or outside the AV1 fence
slvt-share         ``scripts/slvt_share.tcl``: SLVT at most 32% of the cells
clock-report       ``scripts/clock_report.tcl``: insertion delay and skew at the slow corner by
                   clock and by group, the AV1 clock buffers in the fence, and the root gates
                   beside the clock pin with their enable flops
reset-xcheck       the four-state reset test on the RTL
clamp-xcheck       the four-state clamp and power-return test on the final netlist
scan-flush         the scan shift simulation through every chain on the final netlist
idle-power         idle against full-load standard-cell power on the final netlist
=================  ==============================================================================

The clock report takes its limits from ``CLOCK_SKEW_LIMIT`` (60 ps),
``CLOCK_INSERTION_LIMIT`` (400 ps) and ``CLOCK_GATE_DISTANCE`` (10 um). For
a database before routing, give it ``CLOCK_ODB`` and an empty ``CLOCK_SPEF``,
and it estimates the parasitics from the placement.

Known limits
------------

* The packer holds runs of up to 65,535 unresolved bits. A longer run is
  outside the specification.
* Table binarization covers only H.264 mb_type in I and B slices and
  sub_mb_type in P and B slices. Other elements must be sent as FL, TU, EGK,
  UEGK or RAW words, and bins whose context depends on earlier bins as
  separate words.
* The format is global, and it changes only while every lane is idle.
* The ring node number is fixed at 0, so other nodes on the ring must use
  other numbers.
* The context and CDF memories are not cleared by any reset, and the CDF
  stores lose their contents with VDD_AV1.
* Each CTX_SAVE must be paired with exactly one CTX_REST in the next lane
  (lane 2 saves into lane 0), so wavefront row r goes to lane r mod 3. Both
  lanes stop for about 70 cycles while a save copies.
* A lane's CDFs must fit 512 words of 256 bits, packed by alphabet size.
* A lane keeps one regular bin per cycle only for words that give at most one
  regular bin and four bypass bins after it.
* The lane count is fixed at synthesis at three, so the block gives three
  quarters of the throughput that the specification states for four lanes.
  The ID register reads ``0xEC03``.
