Run 27: ECO 1, the bin counts, on run 26's final database
==========================================================

ECO 1 adds a 32-bit count of coded bins to each lane, a capture of all three
counts at one ``clk`` edge, and the registers FEATURES and BINS0_LO to
BINS2_HI on the ring (the "Bin counts" section of the changed copy's interface
specification; the plan's section "Bin counts (ECO 1)"). It was built by
``make eco1`` on run 26's final database, which is release 1.1 rebuilt from a
clean checkout. Release 1.1's RTL, flow, bench and cases are unchanged; the
changed sources are ``eco/eco1.patch`` applied to a copy in
``build/eco1/src``.

The ECO logic
-------------

The changed copy's synthesis has 77,435 cells against release 1.1's 76,860,
205 more flops (8,996 against 8,791). The ECO logic (``eco/eco1_logic.sv``),
mapped by ``eco/eco1_synth.tcl``, has 989 cells, 205 of them flops: three
counts of 32 bits, 96 snapshot flops, the capture handshake's seven flops and
seven new high-byte flops of the read path. The first mapping, with Yosys's
ripple carry, left the counts' adders as chains of OR5 gates that missed the
cycle by 11.5 ps at SS on global routes (run 27 trials); with parallel-prefix
adders the new paths met it.

Sign-off's equivalence check on the placed trial database found 14 ring
registers (``ring_out`` and ``skid_byte``, every bit but 6) whose next state
differed from the synthesized changed RTL. The ECO logic had put the new read
data in front of those registers only for the new addresses, and the release's
logic kept returning the ID's high byte from its one merged register
``read_high[6]``, which the proof cannot equate with the RTL's ``read_high[7]``.
The high byte of every read now comes from the new registers. The same run's
crossings check failed the snapshot's qualified crossing, since no select of
the read path followed from a synchronizer; a BINS read now returns 0 while
the request or the synchronized acknowledge is high, in the RTL and in the ECO
logic, and the specification says so. Both checks then passed:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  structure    6 of 6 items passed, 29 s

Placement, clocks and scan
--------------------------

.. code-block:: text

   eco1: created 989 cells, 205 of them scan flops
   eco1: moved 17 D pins to the new logic
   eco1: clock clk: 99 new sinks on 13 leaf nets (at most 8 on one)
   eco1: clock dp0: 32 new sinks on 11 leaf nets (at most 3 on one)
   eco1: clock dp1: 32 new sinks on 11 leaf nets (at most 3 on one)
   eco1: clock dp2: 32 new sinks on 11 leaf nets (at most 3 on one)
   eco1: clock ring_clk: 10 new sinks on 3 leaf nets (at most 4 on one)
   eco1: chains after: 0: 1971, 1: 1846, 2: 1846, 3: 1087, 4: 1087, 5: 1087, 6: 66
   [INFO RSZ-0038] Inserted 21 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   eco1: 1056 new cells after repair, 1184 changed nets
   eco1: 1056 new cells legalized, 3.6 um from their seeds on average, 15.3 um at most

Every new cell stands in the west strip, beside the group registers of its
lane or beside the ring (``r27_new_cells.png``, new cells magenta), and none
in the AV1 fence (``r27_final.png``). The counts hang on their lane's
``clk_dp`` leaves, so ``clk_bac`` and the range update loop get no new sink.

Routing
-------

The detailed router takes every net with a global route as work (run 19), so
``eco/eco1_route.py`` holds every unchanged net as fixed metal and routes the
changed nets alone, in a session read from the DEF. Wires of the release lie
over some new cells' pins, so the first pass ended with violations, and the
held nets in them were released for the next pass:

.. code-block:: text

   pass 1: 1184 nets to route   132 violations left, 82 held nets named
   pass 2: 1266 nets to route   1 violation left, 1 held net named (_11414_)
   pass 3: 1267 nets to route   0 violations left

Two faults of the routing step were found on this run, and the database of
run 27 is therefore not signed off:

* The router leaves the held nets without their regular wires. The first
  final database had 81,501 nets without wires, which the hold check showed
  as 1,504 missed endpoints at FF (the lane 2 to lane 0 copy path into the
  context store, -42.3 ps, against +23.3 ps on release 1.1). The routing step
  now splices the changed nets' entries into the placed DEF, whose held nets
  keep the release's wires.
* The global-routing step moved one cell of each changed net by a site and
  back, to mark its net, and a moved cell marks every net on it: 645 nets
  that the ECO does not change lost their detailed wires. The move is gone;
  the legalizer's moves already mark the new nets, and connecting a pin
  again marks the others. The step now fails if any unchanged net loses its
  wires.

Both fixes are in the committed scripts, and ``make eco1`` must run again
from its start (the stage's inputs changed). That run, its sign-off run and
the own scripts on its database were not made in this session.

Not run
-------

The sign-off runs of ``signoff/bobbio_ec_eco1.toml`` on a correct final
database, the own scripts on it, and the hand-off views from it. The
before-and-after table against run 25 waits for that database.
