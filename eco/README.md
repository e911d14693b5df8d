# ECO 1: bin counts (not in the current design)

The files in this folder build ECO 1, a count of coded bins for each lane,
as a functional ECO on release 1.1's final routed database. They are kept
here as they were last run, outside the build and CI. They run at commit
`e23cb9c` (`make eco1-src`, `make eco1-synth`, `make eco1`), where the
Makefile has their targets, `bobbio_ec_eco1.toml` is
`signoff/bobbio_ec_eco1.toml`, and the documents hold the change's
specification, plan, design review, integration notes and checks.

`eco1_logic.sv` is written against release 1.1's synthesized netlist, and
`eco1.patch` applies to release 1.1's sources. Neither applies to the
current RTL, whose repairs changed both. The ECO was routed but not signed
off (`runs/r27_eco1.rst`).
