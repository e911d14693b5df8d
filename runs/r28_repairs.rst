Run 28: the repaired RTL, stopped in the route stage
====================================================

The RTL of ``471a16f`` (the six repairs of release 1.2 and the packer's
``head_count`` reset) ran through ``make signoff NUM_CORES=12`` in an empty
work folder. Synthesis, floorplan and placement passed. The run did not reach
a routed database, so nothing of the layout is signed off, and release 1.1's
database (tag ``v1.1``) stays the signed-off layout.

Tree stage, first attempt
-------------------------

The tree stage stopped at its placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    clk_tap_south_8 (BUFx12f_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_8_6125 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The south region tap stands at its sinks' centre, and with the new placement
that point fell on a tap cell. ``flow/cts.tcl`` now steps each region tap
along its row, one site at a time, off any fixed cell (``75fe080``). The
stage then passed, restarted from the saved placement.

Tree stage, second attempt
--------------------------

.. code-block:: text

   clock tree: clk_tap_south_8 drives 461 south sinks of g_lane\[0\].u_lane.clk_dp
   clock balance: pass 1, 499 leaf nets, latest arrival 133.9 to 352.5 ps, target 352.5 ps
   clock balance: pass 1 inserted 590 balance buffers
   clock balance: pass 2, 499 leaf nets, latest arrival 278.5 to 352.5 ps, target 352.5 ps
   clock balance: pass 2 inserted 173 balance buffers
   clock balance: enable flops at 141.8 ps, gates at 73.7 ps, registers' mean 339.6 ps (the goal)
   [INFO RSZ-0032] Inserted 2598 hold buffers.

Run 25's tree stage inserted 28 hold buffers on release 1.1's placement; this
one inserted 2,598, nearly all for scan shift paths (the worst endpoints
before the repair were ``SI`` pins, -35.5 ps and -3.0 ns in all). The
earliest leaf before balancing was at 133.9 ps against run 25's 230.3 ps. A
fresh timing session on the tree stage's database (placement parasitics, the
slow libraries) read setup WNS -51.8 ps, on ``se_valid[0]`` into
``u_av1/g_lane[0].u_coder.busy``, and hold WNS +25.0 ps. Run 25's tree stage
had ended at +0.1 ps setup.

To tell the tool and machine from the design, release 1.1 (``v1.1``) was run
again through the tree stage on this machine, from its synthesis at
``NUM_CORES=12``. It gave run 25's figures exactly:

.. code-block:: text

   clock tree: clk_tap_south_8 drives 464 south sinks of g_lane\[0\].u_lane.clk_dp
   clock balance: pass 1, 492 leaf nets, latest arrival 230.3 to 350.5 ps, target 350.5 ps
   clock balance: pass 2, 492 leaf nets, latest arrival 304.0 to 349.6 ps, target 350.5 ps
   [INFO RSZ-0032] Inserted 28 hold buffers.

The tap structure is the same in both runs (21 taps; the south tap has 464
sinks there and 461 here), so the difference lies in the repaired netlist's
placement and in how early its earliest leaves come out of the tree builder.
Its cause was not found in this session.

Route stage
-----------

Global routing needed 20 extra iterations to clear its overflow, then ended
with none, and 918,423 um of wire against run 25's 877,395 um. The slew
repair that follows stopped in the router:

.. code-block:: text

   [ERROR GRT-0183] Net net25046: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

``net25046`` is a net that the repair had just created, routed incrementally
in a region made crowded by the hold buffers. The run was stopped there, since
the time left in the session would not have covered another route stage, the
ECO, the hand-off views and both sign-off runs.

Not run
-------

Detailed routing, the final report, the timing ECO, the hand-off views,
``signoff run --record`` and ``--release``, and every own script on a final
database, among them the four-state reset test on the final netlist. The
function checks ran on the RTL (``make test``): bench 12 of 12 runs, coverage
99.87% of lines and 99.27% of branches, mutants 27 of 30 and 20 of 20. The
four-state reset test passes on the RTL and on the synthesized netlist of the
repaired RTL.

Next
----

Find why the tree's leaves spread further on this placement before another
route stage: compare the per-tap arrivals and the scan chains' clock
neighbours with run 25's, and read the hold paths on ``SI`` pins. Then route
again from the tree stage.

.. image:: r28_cts.png
   :alt: Tree stage of run 28: u_av1 red, VDD cells green, memories blue, fence yellow
