Run 26: release 1.1 from a clean checkout
==========================================

Release 1.1 had been signed off on run 25, whose flow reused run 23's
synthesis, floorplan and placement, since their inputs had not changed. Run 26
closes that gap. It ran ``make signoff`` on a clean checkout of tag ``v1.1``
(commit ``291cab2``) in an empty work folder, with ``NUM_CORES=12``, from the
synthesis to the own scripts. Its final database is the start of ECO 1
(run 27).

Every step passed, and the sign-off run (``--record``) gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 817 s
   PASS  mutants      2 of 2 items passed, 818 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bobbio_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``record`` check is not applicable in a run that records. The run
rewrote ``runs/signoff.csv`` with the same values that run 25 had put there,
so the file is unchanged: the flow repeats exactly at a fixed thread count.

Stage times
-----------

==========================  ==========  ========
Step                        Finished    Minutes
==========================  ==========  ========
memory views                11:48:21    0.0
synthesis                   11:51:04    2.7
floorplan and grid          11:53:35    2.5
global placement            12:09:07    15.5
placement and repair        12:19:59    10.9
clock tree                  12:30:04    10.1
global and detailed route   13:44:17    74.2
final report and GDS        13:49:01    4.7
timing ECO                  13:56:56    7.9
hand-off views and check    14:00:17    3.4
sign-off run                14:14:18    14.0
own scripts                 14:28:49    14.5
==========================  ==========  ========

The whole run took 2 h 40 min.

Figures against the record
--------------------------

=================================  =================  =================
Figure                             Run 25             Run 26
=================================  =================  =================
setup slack, func, SS / TT / FF    +18.2 / +174.3 /   +18.2 / +174.3 /
                                   +255.1 ps          +255.1 ps
hold slack, func, FF / SS / TT     +5.0 / +19.3 /     +5.0 / +19.3 /
                                   +13.0 ps           +13.0 ps
clock power, total power           9.05, 54.05 mW     9.05, 54.05 mW
synthesized cells, placed cells    76,860; 80,081     76,860; 80,081
wire length                        716,304 um         716,304 um
IR drop, VDD                       1.23%              1.23%
idle power, HEVC / AV1             5.85% / 3.40%      5.85% / 3.40%
=================================  =================  =================

Every figure of ``runs/signoff.csv`` is equal, which the unchanged file
shows. The own scripts' summary:

.. code-block:: text

   PASS  flow
   PASS  handoff
   PASS  handoff-check
   PASS  signoff-run
   PASS  check-routed
   PASS  check-upf
   PASS  slvt-share
   PASS  clock-report
   PASS  crossing-report
   PASS  reset-xcheck
   PASS  clamp-xcheck-rtl
   PASS  clamp-xcheck-netlist
   PASS  scan-flush
   PASS  idle-power

Not run
-------

``signoff run --release`` was not repeated on run 26's database, since its
figures equal run 25's, on which it passed.
