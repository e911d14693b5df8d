Run 23: full pass with a slew margin in the global-route repair
===============================================================

The RTL of ``071ca50`` with the flow of ``94f0f6d``, built by ``make cts`` and
then ``make signoff`` from an empty work folder on a new machine (15 cores,
47 GB) at 12 threads. The one flow change from run 22 is in the route stage
(``flow/pre_route.tcl``): the repair after global routing runs with a 20%
slew margin, so that it buffers every net whose estimated slew passes
0.256 ns at the slow corner. Run 22's last electrical miss was a pin at
0.338 ns against 0.32 ns behind a scan flop 120 um away, which the global
route's estimate had put under the limit and which the ECO, adding no wire,
could not mend. The crossing report step ran the script with the changed
plan rule (committed with this record).

Diagnosis and fix
-----------------

Run 22's routed database had 131 slew violations at SS before its ECO and
one after it. Each had been repaired to just under 0.32 ns at global route,
and the detailed router's wire came out longer than the estimate. A margin
at the repair that has the router's estimate is the cause's own stage: the
buffers it adds are routed by the detailed router like every other cell,
and the ECO keeps its work of flavour swaps.

Route stage repair (``5_1_grt.log``):

.. code-block:: text

   repair_design -verbose -slew_margin 20
   [INFO RSZ-0034] Found 661 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 277 instances.
   [INFO RSZ-0038] Inserted 988 buffers in 531 nets.
   [INFO RSZ-0094] Found 109 endpoints with setup violations.
   final | ... | WNS 0.547 | TNS 0.0 | 0 violating endpoints
   [INFO RSZ-0032] Inserted 205 hold buffers.

Before and after
----------------

=========================================  ======================  ======================
Item                                       Run 22                  Run 23
=========================================  ======================  ======================
setup endpoints at the route stage repair  172                     109
routed wire                                723,602 um              723,638 um
router violations                          0                       0
routed, before the ECO: WNS / TNS (SS)     -72.06 ps / -1.04 ns    -85.82 ps / -1.33 ns
routed: setup / hold / slew violations     46 / 4 / 131            43 / 1 / 31
ECO flavour swaps                          603                     569
after the ECO: WNS (SS)                    +15.07 ps               +16.38 ps
after the ECO: slew violations             1                       0
sign-off ``electrical``, worst at SS       0.3382 ns (fail)        0.3158 ns (pass)
SLVT share                                 12.2%                   12.2% (9,830 of 80,656)
=========================================  ======================  ======================

Stage times (this machine, 12 threads, nothing beside the flow)
---------------------------------------------------------------

======================================  ==========
Stage                                   Time
======================================  ==========
synthesis                               3 min
floorplan and grid                      3 min
global placement                        21 min
placement repair and legalization       13 min
clock tree and its repair               8 min
global routing with its repair          35 min
detailed routing                        49 min, 35.6 GB
fill, final report, GDS                 5 min
ECO (flavour swaps, report, GDS)        8 min
hand-off views and read-back            3 min
``signoff run --record``                12 min
own scripts                             about 35 min (idle power about 25 min)
======================================  ==========

Results
-------

``signoff run --record`` in ``make signoff`` (``build/signoff/full``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 168 s
           fail pending/*: nothing fails under the pending row bobbio_ec:electrical: remove the row
   SIGNOFF FAIL bobbio_ec (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item is the pending row of electrical, which had nothing
left to hold; the row is removed. With it removed, ``signoff run --release``
on the same results (``build/signoff/r23_release``, 16 min at 8 jobs):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 222 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bobbio_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` again at ``9646e57``, with the pending row removed, found
every flow stage saved and ran the rest in 33 min; its summary:

.. code-block:: text

   SIGNOFF PASS bobbio_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  flow, handoff, handoff-check, signoff-run, check-routed, check-upf, slvt-share,
         crossing-report, reset-xcheck, clamp-xcheck-rtl, clamp-xcheck-netlist, scan-flush, idle-power
   FAIL  clock-report

Lines from the report:

.. code-block:: text

   setup/func/SS   0.016384 ns, u_av1/g_lane[1].u_coder.g_rate[1].copy[3] to u_av1/g_lane[1].u_coder.wb_data[47]
   setup/func/TT   0.20341 ns;  setup/func/FF 0.27823 ns; scan mode 0.836 ns at SS
   hold/func/FF    0.004566 ns, u_av1/g_lane[0].u_coder.load_addr[7] to u_av1/g_lane[0].u_coder.word_q[41]/SI
   hold/func/SS    0.005008 ns;  hold/func/TT 0.009447 ns
   port_skew/func/SS/clk  0.038089 ns (at most 0.05555); 0 of 639 port registers over
   slew/func/TT (clocks)  42.523 ps (at most 60); 0 of 8791 pins over
   slew/func/SS    0 pins over; worst u_av1/_60736_/B 0.3158 ns (at most 0.32)
   drop/VDD 1.3056 %, drop/VDD_AV1 1.1093 %, drop/VSS 1.0446 % (at most 2.4)
   total power 61.55 mW on the run test=workload_av1, mode func, corner TT (macros 23.09 mW)
   mutants 27 of 30 (90.0 %), control 20 of 20; coverage 99.864 % lines, 99.225 % branches

The project's own scripts in ``make signoff``: handoff and handoff-check
(slow, typical and fast read back), check-routed, check-upf, slvt-share
(12.2%), crossing-report, the reset test and the clamp test on RTL and on
the final netlist, scan-flush (7 of 7 chains) and idle-power (5.55% H.264,
5.55% HEVC, 5.54% AVS2, 3.35% AV1 of full-load standard-cell power, an
estimate) pass; clock-report fails its own targets.

Hand-off read-back, worst port slack (ps), setup / hold:

=========  ==============  ==============  ==============  ========================
Corner     West            East            Ring            ``pwr_av1_*``
=========  ==============  ==============  ==============  ========================
slow       526 / 198       597 / 122       9,529 / 145     36 / 231
typical    673 / 149       738 / 87        9,683 / 109     304 / 171
fast       751 / 115       817 / 65        9,766 / 83      459 / 131
=========  ==============  ==============  ==============  ========================

Clock report (extracted parasitics), against 60 ps of skew and 350 ps of
insertion:

.. code-block:: text

   FAIL  clk VDD registers: skew 64.5 ps
   FAIL  clk VDD registers: insertion 466.9 ps at most
   FAIL  clk u_av1 registers: skew 76.7 ps
   FAIL  clk u_av1 registers: insertion 480.8 ps at most
   ok    clk root gates: insertion 217.7 ps at most
   895 leaf buffers, the farthest 50.9 um from its sinks' centre
   FAIL  every leaf buffer within 20 um of its sinks' centre (4 beyond)
   FAIL  u_clock.g_lane[1].u_bac_gate.u_icg enable flop within 10 um (12.2)

Crossing report under the changed rule (the plan's section "Floorplan" gives
the change and its reason):

.. code-block:: text

   crossings                                    99
   holding the plan                             99
     driver below x3                            5
     repeaters between the strips               34
     layers other than M6/M7 over the fence     68
   worst slack, launched by flops               80.6 ps (net19475)
   worst slack, other launches                  44.0 ps (net16005)
   with negative setup slack                    0
   crossing_report: PASS

The changed report fails on two bad inputs made from this run's final
database: with the channel repeater ``wire19762`` of crossing ``_40382_``
moved to the fence's centre (``tests/crossing/repeater_inside.tcl``), "1
repeater inside the fence", and with a constraint file that adds
``set_max_transition 0.05``, all 99 crossings for "a pin over its slew
limit".

Pictures: ``r23_final.png`` (u_av1 red, VDD green, memories blue, fence
yellow), ``r23_lanes.png`` (u_av1 cells by lane), ``r23_clocks.png`` (clock
cells dark).
