Run 5: first full pass of the frozen RTL
========================================

The placed database of run 4 (RTL of commit ``d5cd6ed``, flow of commit
``fba955e``) ran through the clock tree, global routing, detailed routing,
fill, the final report and the GDS, with the flow files of commit
``ed9938a``, 8 threads and ``OR_SEED = 7``. The stages were called directly
in ORFS, since the placement was already built. Global routing ran without
its incremental repair (``SKIP_INCREMENTAL_REPAIR = 1``), as in run 3, to
reach a GDS within the day, and the ECO stage was not run. The full sign-off
run and the project's own scripts then ran on the final database.

.. image:: r05_final.png

The picture is the final database: u_av1 red, VDD cells green, memories
blue, fence yellow (fill left out).

==========================  ===========  ===========  ===========  ===========
Figure                      Placement    Clock tree   Global       Final
                            (run 4)                   route        (flow)
==========================  ===========  ===========  ===========  ===========
setup WNS (ps)              -44.4        -54.4        -683.1       -579.2
setup TNS (ns)              -0.22        -0.09        -65.9        -46.9
hold WNS (ps)               +37.7        -93.5        -88.7        -98.2
cell and macro area (um2)   28,157       28,546       29,165       29,165
utilization, macros in      56.7%        57.5%        58.7%        58.7%
overflow                                              0
router markers                                                     0
==========================  ===========  ===========  ===========  ===========

Figures are the flow's own reports at the slow corner: placement parasitics
up to the clock tree (after post-tree repair), the router's estimate at
global route, and extracted parasitics at the end.

Stage times
-----------

==========================  ========  =============================================
Stage                       Time      Note
==========================  ========  =============================================
clock tree and repair       34 min    setup repair to -54.4 ps, 439 hold buffers
global route                33 min    8 min pin access, 15 min routing (18 extra
                                      iterations), 4 min slew repair
detailed route              1 h 56    first pass 34 min, 22,371 markers; 2,646 after
                                      the second, 1,555 after the third, none at the
                                      end; 32.4 GB peak
fill, final report, GDS     14 min
==========================  ========  =============================================

Global routing with room on M2 and M3
-------------------------------------

The global-route hook of commit ``ed9938a`` set the layer adjustment to 0.6
on M2 and 0.5 on M3, in place of the platform's 0.25, to thin the end-of-line
crowding that made run 3's detailed routing slow. Detailed routing did speed
up (first pass 34 against 48 minutes, 22,371 against 26,376 markers, 1 h 45
against 2 h 8 in all), but the global router found no room at first and needed
18 extra iterations, and its wire came out at 970,679 um against run 3's
804,813 um. Its estimate put setup at -683 ps against run 3's -342 ps:

.. code-block:: text

   M2              445640        191887           43.06%             0 /  0 /  0
   M3              794518        326803           41.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 970679 um
   globalroute__timing__setup__ws -683.068

The worst paths at global route and at the end are in u_av1's adaptation
(``word_q[15]`` to ``wb_data[14]``), whose nets carry 80 fF and 250 ps of
wire delay, on a launch clock 680 ps late. The adjustment cost more than it
saved, and the next run goes back to the platform's value. The hook's slew
repair found 47 nets and fixed them, but the legalizer then moved 49 VDD
cells out of the fence by 41 um on average, and the flow's final report
still counts 1,865 slew violations. The stage's own repair
(``SKIP_INCREMENTAL_REPAIR = 0``) is the remedy, at the cost of about an
hour.

Clock tree
----------

The project's clock report on the final database:

.. code-block:: text

   FAIL  clk VDD registers: skew 149.3 ps
   FAIL  clk u_av1 registers: skew 229.1 ps
   FAIL  clk u_av1 registers: insertion 712.9 ps at most
   ok    clk CDF stores: skew 29.5 ps
   FAIL  clk context stores: skew 126.0 ps
   FAIL  clk all registers: skew 230.1 ps
   FAIL  every buffer of the u_av1 tree is in PD_AV1 (26 outside)
   FAIL  u_clock.g_lane[0].u_av1_gate.u_icg within 10 um of the clk pin (193.9)

Diagnosis. The placement hook of commit ``fba955e`` had put the nine root
gates beside the ``clk`` pin (x from 131 to 141 um, y = 2 um in
``3_place.odb``), but the tree builder moved them toward their sinks: the
BAC and datapath gates into the west strip, and the u_av1 gates into the
fence, from which the legalizer pushed them out to its east edge
(x = 235 um). Each gated tree then starts 90 to 150 um from the pin, and the
builder balances the free branch against them with delay buffers in the
south channel. The u_av1 trees also place many of their buffers outside the
fence, and the fence hook clamps those to its north and east edges, up to
60 um from their sinks, which is where the clock-pin slew comes from (see the
clock picture below: buffers in yellow along the fence's north and east
edges). Commit ``9f36caa`` fixes the root gates in place before the tree is
built.

.. image:: r05_clocks.png

Three trials of the tree builder alone on run 4's placed database, without
repair, counted the clock pins over the sign-off limit of 60 ps at the
typical corner:

===========================================  ==========  ===========  ==========
Setting                                      Pins over   Worst (ps)   Setup skew
                                                                      (ps)
===========================================  ==========  ===========  ==========
stock clustering                             959         146.3        479
cluster size 10, diameter 20 um              453         146.3        455
as above, buffer distance 40 um              458         146.3        474
stock clustering, root gates fixed           958         114.2        421
cluster size 10, diameter 20, gates fixed    452         145.1        399
===========================================  ==========  ===========  ==========

Smaller clusters halve the count. With the root gates fixed, the gates stay
beside the pin (x from 131 to 141 um), the worst pin improves from 146 to
114 ps and the gate enable flops' clock arrives at 441 ps instead of 574 ps.
The clamped u_av1 buffers remain, and need the tree of each u_av1 gate to be
built inside the fence.

Sign-off
--------

The full sign-off run read the final database, its GDS and the synthesized
netlist (``signoff run signoff/bobbio_ec.toml --record``, both modes, 55
minutes with 6 jobs) and wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  crossings    synchroniser/u_ring.request*: ... stage 1 of 2 (u_ring.u_iso_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[6], u_ring.u_iso_sync.q
   FAIL  electrical   slew/func/SS: 1863 pins over; worst _50397_/A1 1.155 ns (at most 0.32); capacitance/func/SS: 18 pins over; worst u_av1/_58776_/Y 43.39 fF (at most 23.04)
   OPEN  slack        setup/func/SS: -0.57924 ns, 475 of 19634 endpoints; setup/func/TT: -0.27981 ns; setup/func/FF: -0.11321 ns
                      hold/func/FF: -0.090034 ns, 84 endpoints; hold/scan/SS: -0.49705 ns (u_ring.request to u_ring.u_request_sync.meta)
   FAIL  clocks       port_skew/func/SS/clk: 0.12088 ns (at most 0.05555); slew/func/TT: 115.34 ps (at most 60), 695 of 8799 pins over
   FAIL  ir           drop/VDD: 5.8901 % (at most 2.4), 41.2 mV at delaybuf_49_clk (117.396, 6.21); drop/VSS: 2.6954 %
   FAIL  rtl          registers: 9 of 8986 registers' next states differ from the RTL: u_av1.g_lane[0].u_coder.busy, ...cmd_ready, ...dump_refetch
   FAIL  drc          rule/V6.S.1-2-3: 3410 of 'Min. spacing between V6 : 45nm'
   PASS  gatesim      24 of 24 items passed
   SIGNOFF FAIL bobbio_ec (not signed off): 20 passed; failed: rtl, crossings, ir, drc, clocks, electrical; open: slack, goals

Passed: lock, placement, size, structure, design, grid, equiv, bench, lvs,
parasitics, corners, power, coverage, exceptions, constrained, sdc, macros,
routing, gatesim and mutants. Each miss stands in ``signoff/pending``.

* ``crossings``: the ring's chain was ordered by location and ended on the
  first stage of the isolation-flag synchronizer, which then drives
  ``scan_out[6]`` as well. The chain order now never ends on a first stage,
  and the floorplan check fails on one (it fails on this database).
* ``electrical``: the worst pins lie on the test-mode net, held constant in
  the flow and so never buffered, and the rest on nets that only the
  router's parasitics show long. Both remedies are above.
* ``slack``: the setup misses follow the clock tree and the missing repair
  after global routing. The functional hold misses are scan-input paths
  between registers whose clocks differ by up to 230 ps. The scan-mode hold
  misses are the ``clk`` and ``ring_clk`` crossings, which the scan
  constraints did not bound. Scan mode now bounds them as functional mode
  does, since every chain stays on one clock. The ``slack`` check run again
  on this database with those constraints gives the scan mode's worst hold
  as -85.1 ps at SS and -90.0 ps at FF, on the same scan-input paths as in
  functional mode.
* ``ir``: the VDD drop peaks at the clock tree's delay buffers in the south
  channel, about 100 um from the nearest VDD bump. The plan puts VDD bumps
  only over the strips. Fixing the root gates shortens those delay chains;
  whether that is enough is open.
* ``drc``: the grid's via stacks from the rails to M9 had two V6 cuts 34 nm
  apart. A cut pitch of 0.1 um now gives 68 nm, and V8 keeps 60 nm.
* ``rtl``: the AV1 coders' ``busy``, ``cmd_ready`` and ``dump_refetch``
  registers do not match, through six flops that synthesis left unnamed
  when it recoded the coders' stage machines one-hot. Equivalence between
  the synthesized and the final netlist passes. Listing the stage register
  as moved by synthesis (``[[retimed]]``) was tried on this database and made
  it worse (2,000 registers differ, in the lanes too), so the entry was not
  kept. Keeping the register names through synthesis is the next attempt.

The project's own scripts
-------------------------

Run on the final database and netlist, each from the repository root:

==========================  =======  ==================================================
Script                      Result   Figure
==========================  =======  ==================================================
check_floorplan --routed    pass,    utilization, pin sides, keep-outs, macro
                            then     orientation, layers and chains pass; the chain-end
                            fail     rule added after this run fails on chain 6
slvt_share.tcl              pass     14.4% SLVT (12,183 of 84,461 logic cells; the script
                                     first counted fill and taps too, which gave 12.6%)
clock_report.tcl            fail     skew 230.1 ps, insertion 712.9 ps
reset_xcheck.sh (RTL)       pass     400 checks, no unknown control output
clamp_xcheck.sh (RTL)       pass     no unknown past the clamps, AV1 coding after power
                                     return matches the model
clamp_xcheck.sh (netlist)   pass     as above, on the final netlist
scan_flush.sh               pass     7 of 7 chains (1,839, 1,814, 1,814, 1,090, 1,090,
                                     1,090 and 56 flops)
idle_power.py               pass     idle 1.79 mW against 19.9 mW (H.264, HEVC, AVS2,
                                     9.0%) and 35.7 mW (AV1, 5.0%) at full load, with the
                                     extracted parasitics (estimate)
hand-off views              written  GDS, LEF, Liberty at three corners, two netlists,
                                     SPEF, SDC of both modes
==========================  =======  ==================================================

Not run
-------

The ECO stage, whose repair on a routed database removes every signal wire
and routes again (two hours here), was not run, so the sign-off run read the
flow's final database. Global routing ran without repair. The ``make
signoff`` target was not run from a clean checkout; its steps were run one
by one on this database, as listed above.
