Run 3: first pass through the clock tree and routing
====================================================

The netlist of commit ``77b999d`` (77,087 cells after synthesis, the RTL of
run 2) ran through floorplan, placement, clock tree, global routing and
detailed routing, with 8 threads and ``OR_SEED = 7``. The first clock-tree
attempt failed in legalization, and the flow was fixed in commit ``434f33f``,
which changes only the fence procedures that run after placement. The clock
tree and the later stages were then run on the placed database of
``77b999d`` by calling the ORFS stages directly, because the content-keyed
stages treat the fence file as a floorplan input and would have placed the
design again. Global routing ran without its incremental repair
(``SKIP_INCREMENTAL_REPAIR = 1``) to reach a routed database sooner.

.. image:: r03_cts.png

The picture is the database after the clock tree: u_av1 red, VDD cells
green, memories blue, fence yellow.

======================  ===========  ===========  ==============
Figure                  Placement    Clock tree   Global route
======================  ===========  ===========  ==============
setup WNS (ps)          -57.0        -456.9       -341.7
setup TNS (ns)          -0.73        -125.4       -90.8
hold violations         0            2,947        166
cell area (um2)         27,912       28,283       28,856
utilization             56.2%        56.9%        58.1%
overflow                                          0
======================  ===========  ===========  ==============

Figures are the flow's own reports at the slow corner. Placement and the
clock tree use placement parasitics with the platform's clock-wire
resistance; global routing uses the router's estimate. Detailed routing,
the GDS and the sign-off run are described under "Not finished" below.

Placement
---------

With the gate clones of timing repair joined to the fence (commit
``77b999d``), repair ended at -1.9 ps, and legalization moved no cell more
than 1.7 um. The flow's report after placement gives -57.0 ps, on the packer
head decode again (``g_lane[2].u_lane.u_packer.head_lit[14]``), which the RTL
of commit ``d5cd6ed`` registers (run 4).

.. code-block:: text

   final |  60 | 892 | 127 | 31 | 61 | +0.0% |  -1.856 | -1.9 | -1.9 | 1 | u_av1/g_lane\[0\].u_coder.cmd_ready$_SDFF_PN0_/D
   place repair timing report_wns
   wns max -56.98

Clock tree
----------

The first attempt stopped in legalization:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The 149 cells that failed were the clock tree's buffers and dummy loads of
lane 2's AV1 tree, placed by the tree builder at the core's top edge inside
the fence. The dummy loads drive nothing, so the rule that joins a clock
buffer to PD_AV1 when all its loads are in the group never held for the
leaf buffers, and the cells stayed in the VDD domain inside the exclusive
fence. Dummy loads now follow their driver into the group, and a cell above
the fence's top edge counts as inside it. With that, 400 cells joined PD_AV1
and legalization passed.

After the tree, post-clock-tree repair ended at -151 ps with 7 violating
endpoints, but hold repair stopped short (4,396 endpoints found, 137 buffers
inserted, "Unable to repair all hold checks within margin"). The project's
clock report on this database gives:

.. code-block:: text

   clk VDD registers: skew 222.4 ps
   clk u_av1 registers: skew 209.9 ps
   clk CDF stores: skew 115.3 ps
   clk all registers: skew 240.8 ps
   clk all registers: insertion 757.3 ps at most
   u_clock.g_lane[2].u_av1_gate.u_icg within 10 um of the clk pin (254.6)

Diagnosis. The root clock gates stand 175 to 255 um from the ``clk`` pin,
each near its lane's registers, because nothing holds them at the root. The
tree builder then balanced the short free branch against the long gated ones
with chains of delay buffers (17 on the branch to the top-level registers),
and the balance came out wrong by up to 230 ps after legalization: lane 0's
datapath registers are clocked at 499 ps and the top-level registers at
728 ps. Hold on the scan paths between them fails by up to 101 ps
(``pwr_av1_idle$_DFF_P_/SI``), and setup paths into u_av1 lose as much.
Commit ``fba955e`` moves the gates, their enable flops and the inverters
between them into the channel beside the ``clk`` pin after global placement.

Global route
------------

No layer overflows (M2 33%, M3 30%, M4 18%, M5 and M6 13%, M7 4%), total
wire 804,813 um. The worst path is the AV1 adaptation in lane 0
(``word_q[77]`` to ``wb_data[78]``, -341.7 ps), which commit ``d5cd6ed``
shortens, on a clock 530 ps late at the gate's output.

Detailed routing and sign-off
-----------------------------

Detailed routing ended its first pass after 48 minutes with 26,376 router
markers, most of them on M2 (9,324 end-of-line keep-out, 4,920 recheck,
2,193 shorts). The later passes cleared them, and the router finished with
none after 2 hours 21 minutes in all, at a peak of 31 GB with 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:35:54, elapsed time = 02:07:35, memory = 27492.99 (MB), peak = 31198.53 (MB)
   finish report_wns
   wns max -354.42

Fill, the final report and the GDS followed. The full sign-off run
(sign-off configuration of commit ``5e8d9ff``, both modes) was then run on this GDS.
It is a trial: its RTL comparison is against the later RTL of commit
``d5cd6ed``, so its ``rtl`` failure says nothing about this netlist.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2154 pins over; worst u_clock.g_lane[2].u_av1_gate.u_icg/SE 1.166 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.35442 ns; hold/func/FF: -0.072813 ns; hold/scan/SS: -0.51112 ns
   FAIL  clocks       port_skew/func/SS/clk: 0.12869 ns (at most 0.05555); slew/func/TT: 147.58 ps (at most 60)
   FAIL  ir           drop/VDD: 6.817 % (at most 2.4), 47.7 mV at delaybuf_54_clk (127.818, 6.21)
   FAIL  drc          rule/V6.S.1-2-3: 3435 of 'Min. spacing between V6 : 45nm'
   PASS  gatesim      24 of 24 items passed
   SIGNOFF FAIL bobbio_ec (not signed off): 21 passed; failed: rtl, ir, drc, clocks, electrical, record; open: slack, goals

What each failure showed, and what followed:

* The test-mode net, held at 0 in the flow's constraints, was never
  buffered, and it reaches the root clock gates with 1.17 ns of slew. The
  flow now leaves ``test_mode`` free, as it does ``scan_en`` (commit
  ``3f2bed7``). Most of the other slew misses lie on scan-enable and u_av1
  nets whose buffers the fence legalization moved after the placement's
  repair, and on nets that only global-route parasitics show long, since
  global routing ran without repair.
* The V6 markers lie in the grid's via stacks from the rails to M9, whose
  two V6 cuts stood 34 nm apart. A cut pitch of 0.1 um now gives 68 nm
  (commit ``3f2bed7``).
* The VDD drop peaks at the clock tree's delay buffers in the south channel,
  about 100 um from the nearest VDD bump. The plan puts VDD bumps only over
  the strips, and the channel's supply runs along M8 lines.
* Clock slew and port skew come from the u_av1 trees (next run).

The project's own scripts on this final netlist and database: the routed
floorplan check, the SLVT share (10.3%), the scan flush of all seven chains,
the clamp test on the netlist and the idle-power check (9.6% of full load at
most) pass, and the clock report fails (skew 226 ps in the VDD registers,
insertion 756 ps).
