# bobbio-ec

bobbio-ec is the entropy-encoder back end of a multi-format video encoder. It
codes syntax elements from the mode-decision and transform stages into packed
bitstreams on three independent lanes: H.264, HEVC and AVS2 by a binary
arithmetic coder that takes one regular bin and up to four bypass bins a
cycle, and AV1 by a multi-symbol range coder with CDF adaptation that takes
one symbol every two cycles. It is built flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts. The AV1 coders and their CDF memories sit on a switched
rail, VDD_AV1, behind clamps on the always-on rail VDD.

The design is not signed off. See "Status" below.

![Placement after timing repair, run 4: u_av1 red, VDD cells green, memories blue, fence yellow](runs/r04_placement.png)

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. The
function figures come from the sign-off command's function checks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lanes | 3 to 5, nearest 51,000 instances | 3 (76,897 cells synthesized) | run 1, `90d22ad` |
| Regular-bin throughput | 0.9 Gbin/s a lane (3.6 at four lanes) | 2.7 Gbin/s at three lanes | bench `workload_regular`, `b93ed22` |
| AV1 symbol rate | 0.45 Gsymbol/s a lane (1.8 at four lanes) | 1.35 Gsymbol/s at three lanes | bench `workload_av1`, `b93ed22` |
| Range update after acceptance | at most 5 cycles | held by RTL assertions in every bench run | bench, `b93ed22` |
| Bench | 12 runs pass | 12 of 12 pass | sign-off bench, `d9a7f4b` |
| Line and branch coverage | 90% | 99.9% and 99.2% | sign-off coverage, `d9a7f4b` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% | sign-off mutants, commit after `ed9938a` |
| Four-state reset and clamp tests | no unknown at the ports | pass on RTL | `make xcheck`, `b93ed22` |
| Clock 900 MHz at SS, setup | WNS 0 (about -55 ps at placement) | -44.4 ps after placement repair, ideal clock | run 4, `d5cd6ed` and `fba955e` |
| Hold at SS after placement | 0 | +37.7 ps | run 4, `d5cd6ed` and `fba955e` |
| Clock tree | skew within the uncertainty | 241 ps skew, 2,947 hold violations | run 3, `77b999d` and `434f33f` |
| Routing | no overflow, no marker | no overflow at global route; 26,376 markers after the first detailed pass, not finished | run 3 |
| Hold at FF, DRC, LVS | clean | not run | |
| SLVT share | at most 32% of cells | 14.0% | run 4, `d5cd6ed` and `fba955e` |
| Starting utilization | 53%, outline near 3:2 | 52.9% planned, 56.7% after repair; core 273 x 182 um | run 4, `d5cd6ed` |
| Static IR drop | 2.4% at full AV1 load | not run | |
| Idle standard-cell power | at most 15% of full load | 9.8% (H.264), 9.8% (HEVC), 9.8% (AVS2), 5.9% (AV1), estimate on the clock-tree netlist with placement parasitics | run 3, `876e7c0` |
| Scan flush | every chain shifts | 7 of 7 chains on the clock-tree netlist | run 3, `876e7c0` |

## Lane count

The specification allows three to five lanes and sets the count after the
first synthesis, to the value whose cell count comes nearest the estimate of
51,000 instances. The first synthesis at four lanes counted 103,209 cells
(about 25,800 a lane), so `NUM_LANES` is 3, which gives about 77,000.
Throughput scales with the lane count: three lanes sustain 2.7 Gbin/s and
1.35 Gsymbol/s at 900 MHz. The locked throughput goals (3.6 Gbin/s and
1.8 Gsymbol/s) are written for four lanes, so they stand in `signoff/pending`
as limits that misstate the requirement at three lanes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the two memory macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of the bench cases |
| `tests/` | model tests, generated cases (`tests/cases/`), four-state tests |
| `constraints/` | SDC for the modes func and scan |
| `upf/` | power intent |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock and repair hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, design review and integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of ORFS, and Python 3
with pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/bobbio_ec.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make ci-place` | the flow through global placement, with the floorplan check and the early sign-off |
| `make model-test` | the reference model's own tests |
| `make xcheck` | the four-state reset test and the four-state clamp and power-return test |
| `make place` | the flow through placement with timing repair |
| `make final` | the flow to GDS (written, not yet run to its end) |
| `make eco` | the timing ECO on the final database (written, not yet run) |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC by mode into `build/flow/handoff` (written, not yet run) |
| `make signoff` | the flow from a clean checkout, the ECO, the hand-off views, the full `signoff run` and every own script, with a summary (written, not yet run) |
| `make clock-report`, `make check-routed`, `make slvt-share`, `make scan-flush`, `make idle-power` | the project's own checks of the final database and netlist |

The flow's work folder is `build/flow`, and each stage is redone only when
the content of its inputs changes. The project's own checks are described in
`doc/checks.rst`.
`.ci/run` is the continuous-integration script; it installs pytest and runs
the model tests, `make test`, the two four-state tests and `make ci-place`.

## Status

The design is not signed off, and no full `signoff run` has finished. What
has run:

* the function checks (lock, design, bench, coverage and mutants) pass;
* the four-state reset test and the four-state clamp and power-return test
  pass on the RTL;
* placement of the retimed RTL (run 4) is 44 ps short of 900 MHz at the
  slow corner with an ideal clock, on the ring's configuration handshake and
  the root gates' enable flops;
* the RTL of run 3 went through the clock tree and global routing. Its clock
  tree has 241 ps of skew, because the root gates stood far from the clock
  pin, and detailed routing had not converged when the run was stopped;
* the scan flush and the idle-power check pass on run 3's clock-tree
  netlist; `structure`, `equiv` and `crossings` of the sign-off command pass
  on its placed database.

Not run yet: a routed database, GDS, the full `signoff run` in both modes,
gate-level simulation of the final netlist, IR drop, hold at the fast
corner, and the hand-off views. The open items stand in `signoff/pending`,
and the throughput goals there are the four-lane figures of the locked
limits, which three lanes cannot reach by design. RTL freeze has not been
declared.

The README's figures rest on the typical-only memory views wherever they
involve memory timing, so they are estimates.
