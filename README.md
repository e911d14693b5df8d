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

![Final layout of run 22: u_av1 red, VDD cells green, memories blue, fence yellow](runs/r22_final.png)

## Latest result: run 22

Run 22 (`runs/r22_full_pass.rst`) built the RTL of `071ca50` with the flow of
`bee4c18` from an empty work folder (`make eco`, 2 h 16 min at 12 threads),
and `make signoff` at `173c9a8` then resumed from the saved stages and ran the
hand-off views, the full `signoff run --record` and every own script in
34 min. `signoff run` on its ECO result gives SIGNOFF OPEN: 27 checks pass
and one stays open, electrical: one pin over the slew limit at SS (0.338 ns
against 0.32 ns, `signoff/pending`). `signoff run --release` gives SIGNOFF
FAIL for that pin. The design is therefore not signed off, and no release is
declared.

## Targets and results

Each figure names the run (see `runs/`) and the commit that made it. Run 22
is the RTL of `071ca50` and the flow of `bee4c18`, judged by `make signoff`
at `173c9a8`; "sign-off" names a check of `signoff run` in that run, and a
script name one of the project's own checks. Figures that involve memory
timing or memory power rest on the kit's typical-only memory views or on
fixed estimates, so they are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lanes | 3 to 5, nearest 51,000 instances | 3 (76,860 cells synthesized) | run 22, `071ca50` | met |
| Regular-bin throughput | 2.7 Gbin/s at three lanes | 2.7 Gbin/s (sign-off `bench`, `workload_regular`) | run 22, `173c9a8` | met |
| AV1 symbol rate | 1.35 Gsymbol/s at three lanes | 1.35 Gsymbol/s (sign-off `bench`, `workload_av1`) | run 22, `173c9a8` | met |
| Range update after acceptance | at most 5 cycles | held by RTL assertions and port checks in every bench run | run 22, `173c9a8` | met |
| Line and branch coverage | 90% | 99.864% and 99.225% (sign-off `coverage`) | run 22, `173c9a8` | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (sign-off `mutants`); survivors 8 and 15 are caught by the clamp test, survivor 4 is argued equivalent | run 22, `173c9a8` | met |
| Gate-level simulation | bench on the final netlist | 24 of 24 items (sign-off `gatesim`) | run 22, `173c9a8` | met |
| Four-state reset and clamp tests | no unknown at the ports, AV1 coding after power return as the model | pass on RTL and on the final netlist after the ECO | run 22, `173c9a8` | met |
| Setup at 900 MHz | slack 0 at SS, TT, FF in func and scan | +15.3 ps at SS (sign-off `slack`) | run 22, `173c9a8` | met |
| Hold | slack 0 at every corner | +6.2 ps at FF, +6.8 ps at SS, +10.4 ps at TT (sign-off `slack`) | run 22, `173c9a8` | met |
| Clock tree | port-register skew 55.6 ps at SS, clock-pin slew 60 ps at TT | 38.6 ps; 42.3 ps worst of 8,791 pins (sign-off `clocks`) | run 22, `173c9a8` | met |
| Clock tree, own target | skew 60 ps, insertion 350 ps at SS | 62.3 ps (VDD registers), 75.3 ps (u_av1 registers), 477.4 ps (`scripts/clock_report.tcl`) | run 22, `173c9a8` | open |
| Electrical | Liberty and SDC limits | 1 pin over the slew limit at SS in func and scan, 0.338 ns against 0.32 ns; TT and FF met (sign-off `electrical`) | run 22, `173c9a8` | open |
| Routing | no overflow, no marker | no overflow, no router marker, 723,602 um of wire | run 22, `173c9a8` | met |
| DRC | clean | passes (sign-off `drc`) | run 22, `173c9a8` | met |
| LVS | clean | passes (sign-off `lvs`; the kit has no LVS deck, so metal and vias are traced to the cells' pins) | run 22, `173c9a8` | met |
| Registers as written in the RTL, equivalence | no difference | pass (sign-off `rtl`, `equiv`) | run 22, `173c9a8` | met |
| SLVT share | at most 32% of cells | 12.2% (9,808 SLVT cells; `scripts/slvt_share.tcl`) | run 22, `173c9a8` | met |
| Die area | at most 51,700 um2 | 51,669.2 um2 (die 277.344 x 186.300 um) | run 22, `173c9a8` | met |
| Static IR drop at the AV1 full load | 2.4% | VDD 1.29%, VDD_AV1 1.10%, VSS 1.04% (sign-off `ir`, 61.47 mW on `workload_av1` at TT, estimate) | run 22, `173c9a8` | met |
| Idle standard-cell power | at most 15% of full load | 5.55% H.264, 5.55% HEVC, 5.54% AVS2, 3.36% AV1 (`scripts/idle_power.py`, estimate) | run 22, `173c9a8` | met |
| Scan flush | every chain shifts | every chain on the final netlist (`scripts/scan_flush.sh`) | run 22, `173c9a8` | met |
| Power intent against the layout | every u_av1 cell on VDD_AV1 in the fence, every crossing through a clamp | passes (`scripts/check_upf.py`) | run 22, `173c9a8` | met |
| Always-on crossings over the fence | the plan's structure | 28 of 99 off it (repeaters in the channel, or a launch below x3); none with negative setup slack, worst +32.9 ps (`scripts/crossing_report.tcl`) | run 22, `173c9a8` | open |
| Hand-off views read back | pins, size and obstructions as built, port timing | pass at the slow, typical and fast corners (`scripts/handoff_readback.tcl`) | run 22, `173c9a8` | met |

## Lane count

The specification allows three to five lanes and sets the count after the
first synthesis, to the value whose cell count comes nearest the estimate of
51,000 instances. The first synthesis at four lanes counted 103,209 cells
(about 25,800 a lane), so `NUM_LANES` is 3, which gives about 77,000.
Throughput scales with the lane count: three lanes sustain 2.7 Gbin/s and
1.35 Gsymbol/s at 900 MHz, which are the specification's limits for three
lanes.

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
| `make final` | the flow to GDS |
| `make eco` | extracts the final database and, where setup, hold or slew fail, swaps cells between the kit's RVT, LVT and SLVT flavours (same outline and pins, so no wire changes), then writes the final database, report and GDS into `build/flow/eco`; with `ECO_ROUTE=1` it also repairs with new buffers and routes the changed nets, which in a session of its own reroutes every net (runs 17 and 19) |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode and the UPF into `build/flow/handoff` |
| `make handoff-check` | reads the hand-off LEF and Liberty back in a fresh OpenROAD session, one corner at a time, and times the block at a top |
| `make signoff` | the flow from a clean checkout, the ECO, the hand-off views, the full `signoff run` and every own script, with a summary |
| `make clock-report`, `make check-routed`, `make check-upf`, `make crossing-report`, `make slvt-share`, `make scan-flush`, `make idle-power` | the project's own checks of the final database and netlist |

The flow's work folder is `build/flow`, and each stage is redone only when
the content of its inputs changes, so `make signoff` resumes from the stages
that it has saved. The flow runs 12 threads (`NUM_CORES`, part of every
stage's key). Run 22 ran from an empty work folder on this machine (15 cores,
47 GB), with nothing else beside it:

| Stage | Run 22 |
|---|---|
| synthesis | 3 min |
| floorplan and grid | 3 min |
| global placement, timing-driven | 18 min |
| placement repair and legalization | 12 min |
| clock tree and its repair | 8 min |
| global routing with its repair | 28 min |
| detailed routing | 50 min, 35.8 GB |
| fill, final report, GDS | 5 min |
| ECO (flavour swaps, report, GDS) | 9 min |
| hand-off views, `signoff run --record` (12.5 min, `drc` 11.4 min, `rtl` 12.5 min) and the own scripts | 34 min |

`make signoff` from a clean checkout therefore takes about 2 h 50 min, inside
one working session of six hours; after a stop it resumes from the saved
stages. The project's own checks are described in `doc/checks.rst`.
`.ci/run` is the continuous-integration script; it installs pytest and runs
the model tests, `make test` (which includes coverage) and the two four-state
tests, with `make ci-place` beside them. CI places without the timing- and
routability-driven passes (`QUICK_PLACE=1`), which change none of its checks.

## Status

The design is not signed off, and nothing of it is released: the design is
not signed off while anything below is open. Every open item stands in
`signoff/pending` with its figure, its cause and the attempts made.

Closed on run 22: setup and hold at every corner in both modes, the sign-off
clocks check, routing, DRC, LVS, the registers and equivalence against the
RTL, gate-level simulation, IR drop, power, the function checks, and the
project's power-intent, four-state, scan, SLVT, idle-power and hand-off
checks.

Open, with their causes:

* electrical: one pin at SS, `u_av1/_60671_/A2`, 0.338 ns against 0.32 ns.
  Its driver is the scan flop `u_av1/g_lane[0].u_coder.wb_data[131]`
  (SDFHx1, already SLVT) 120 um away over 26.1 fF of wire. Only a buffer or
  a larger flop mends it, and both need new wires, which the ECO stage does
  not route (a routed ECO in a session of its own routes every net again,
  runs 17 and 19).
* the clock report's own targets: skew 62.3 ps across the VDD registers and
  75.3 ps across the u_av1 registers, insertion up to 477.4 ps, against 60
  and 350 ps. The sign-off `clocks` check, which judges the port registers,
  passes.
* the crossing report: 28 of 99 always-on crossings over the fence are off
  the plan's structure (repeaters in the south channel, or a launch below
  x3), though none has negative setup slack (worst +32.9 ps).

Every figure that involves memory timing or memory power rests on the
kit's typical-only memory views or on fixed estimates, so it is an estimate.

## RTL freeze

The RTL was frozen at its content of commit `d5cd6ed`. It changed once since,
in commit `071ca50`, for the timing reason in run 15's record: the word on the
port no longer passes through the lanes' wake and idle logic, and the ring
holds `se_ready` low for a cycle before it takes a configuration load. Coverage
stays at 99.9% of lines and 99.2% of branches. A later RTL change needs a
reason from a report, a review or a failing test. The outline that the 53%
starting utilization gave is fixed with it: a die of 277.344 x 186.300 um
(51,669 um2), a core of 273.024 x 181.980 um (49,685 um2), and 58.7%
utilization with the macros after routing in run 5.
