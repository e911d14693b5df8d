bobbio-ec
=========

bobbio-ec is a three-lane entropy-encoder back end for H.264, HEVC, AVS2 and
AV1, built in ASAP7 at 900 MHz. Its documents are:

* `Interface specification <interface.rst>`__: ports, command words, coders,
  bitstream, configuration ring, resets and the AV1 power domain.
* `Microarchitecture <microarchitecture.rst>`__: modules, the signals between
  them and their cycles.
* `Implementation plan <plan.rst>`__: targets, clocks, power domains,
  floorplan, power grid, scan and sign-off names.
* `Design review <design_review.rst>`__: the cases worked through the plan and
  their fixes.
* `Integration notes <integration.rst>`__: what a chip integrator needs to
  connect, sequence and place the block.
* `Project checks <checks.rst>`__: the scan shift simulation and the idle
  power check, which the sign-off command does not make.

The run records are under ``runs/``, and the measured results are in the
README.
