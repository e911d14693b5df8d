Run 4: placement of the retimed RTL
===================================

The RTL of commit ``d5cd6ed`` (77,246 cells after synthesis, against 77,087
for run 3) ran through floorplan, global placement, placement repair,
detailed placement and post-placement timing repair on commit ``fba955e``,
which adds the root clock gates' move beside the ``clk`` pin, with 6 threads
and ``OR_SEED = 7``. The clock is ideal at this stage, and the figures are at
the slow corner with placement parasitics.

.. image:: r04_placement.png

======================================  ==============  ==============
Figure                                  Run 3           Run 4
======================================  ==============  ==============
setup WNS after placement (ps)          -57.0           -44.4
setup TNS after placement (ns)          -0.73           -0.22
violating endpoints                     not counted     8
hold WNS (ps)                                           +37.7
standard-cell and macro area (um2)      27,912          28,157
utilization, macros included            56.2%           56.7%
SLVT share of cells                                     14.0%
======================================  ==============  ==============

The tool's lines:

.. code-block:: text

   0*    | 0  | 0   | 0  | 0  | 0  | +0.0% | -447.922 | -6669.8 | -229331.7 | 1251 | g_lane\[2\].u_lane.u_packer.out_data\[63\]$_DFFE_PP_/D
   final | 15 | 271 | 21 | 15 | 24 | +0.0% |  -45.013 |   -83.9 |    -217.2 |    7 | u_ring.cfg_format\[1\]$_SDFFE_PN0P_/D
   place repair timing report_wns
   wns max -44.40

The eight endpoints that still fail:

=========================================  ==========
Endpoint                                   Slack (ps)
=========================================  ==========
``u_ring.cfg_format[1]``                   -44.4
``u_clock.dp_enable[2]``                   -40.7
``u_ring.cfg_format[0]``                   -38.6
``u_ring.cfg_valid``                       -38.2
``u_ring.ack``                             -28.0
``u_clock.dp_enable[1]``                   -20.3
``u_ring.idle_flag``                       -4.5
``g_lane[2].u_lane.u_input/se_ready``      -2.6
=========================================  ==========

Diagnosis. The packer head, the AV1 bound select, load address and
adaptation, and the input-stage decode, which set run 2's and run 3's worst
paths, no longer fail. What remains is the configuration handshake on the
``clk`` side of the ring, whose accept condition gathers every lane's idle
state across the die, and the root gates' enable flops, which now stand
beside the ``clk`` pin in the south channel and take each lane's wake
condition from up to 150 um away (lane 2 is in the north row). The first
can take one more register in the ring, which the configuration load
tolerates, and the second a register of the wake condition in the lane,
which costs the gate one cycle of wake latency and needs the specification's
latency rule checked first. Neither was changed in this run.

Global placement took 59 minutes (run 3: 39), most of it in the second
timing-driven pass, on a machine shared with run 3's detailed routing.

Not run: the clock tree, routing and sign-off on this RTL.
