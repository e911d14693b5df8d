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

![Final layout of run 5: u_av1 red, VDD cells green, memories blue, fence yellow](runs/r05_final.png)

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. The
function figures come from the sign-off command's function checks. Run 5 is
the RTL of `d5cd6ed` built with the flow of `ed9938a`. Its sign-off run used
the configuration and constraints of `3f2bed7`, and its own scripts those of
`3f2bed7`, except the SLVT share, counted again with the script of
`6039062`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lanes | 3 to 5, nearest 51,000 instances | 3 (76,897 cells synthesized) | run 1, `90d22ad` |
| Regular-bin throughput | 0.9 Gbin/s a lane (3.6 at four lanes) | 2.7 Gbin/s at three lanes | bench `workload_regular`, `b93ed22` |
| AV1 symbol rate | 0.45 Gsymbol/s a lane (1.8 at four lanes) | 1.35 Gsymbol/s at three lanes | bench `workload_av1`, `b93ed22` |
| Range update after acceptance | at most 5 cycles | held by RTL assertions and port checks in every bench run | bench, `2a574fd` |
| Bench | 12 runs pass | 12 of 12 pass (16 of 16 items) | run 5's sign-off run, `2a574fd` |
| Line and branch coverage | 90% | 99.9% and 99.2% | run 5's sign-off run, `2a574fd` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% | sign-off mutants, `2a574fd` |
| Four-state reset and clamp tests | no unknown at the ports | pass on RTL; the clamp test passes on run 5's final netlist | run 5, `2a574fd` |
| Clock 900 MHz, setup | WNS 0 | -579.2 ps at SS, -279.8 ps at TT, -113.2 ps at FF | run 5's sign-off run, `d5cd6ed` and `ed9938a` |
| Hold | 0 | -90.0 ps at FF on scan-input paths in both modes; -497 ps at SS in scan mode on the clock crossings, which the scan constraints now bound | run 5's sign-off run, and `slack` again on it with the bounded scan constraints |
| Clock tree | skew within the uncertainty | 230 ps skew, 713 ps insertion; port-register skew 121 ps against 56 ps, clock-pin slew 115 ps against 60 ps | run 5 |
| Routing | no overflow, no marker | no overflow, no router marker; sign-off routing passes | run 5 |
| DRC | clean | 3,410 V6 spacing markers in the grid's via stacks | run 5's sign-off run |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | run 5's sign-off run |
| Electrical | Liberty and SDC limits | 1,863 slew and 18 capacitance violations at SS | run 5's sign-off run |
| Gate-level simulation | bench on the final netlist | 24 of 24 items pass | run 5's sign-off run |
| SLVT share | at most 32% of cells | 14.4% of the 84,461 logic cells | run 5, `scripts/slvt_share.tcl` |
| Outline and utilization | 53% at the start, outline near 3:2 | die 277.344 x 186.300 um, core 273.024 x 181.980 um; 52.9% planned, 58.7% after routing | run 5 |
| Static IR drop | 2.4% at full AV1 load | 5.89% on VDD, 2.70% on VSS (estimate) | run 5's sign-off run |
| Idle standard-cell power | at most 15% of full load | 9.0% (H.264), 9.0% (HEVC), 9.0% (AVS2), 5.0% (AV1), estimate with extracted parasitics | run 5's final netlist |
| Scan flush | every chain shifts | 7 of 7 chains on the final netlist | run 5, `scan_flush.sh` |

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
| `make final` | the flow to GDS |
| `make eco` | the timing ECO on the final database (written, not yet run on this design) |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC by mode into `build/flow/handoff` |
| `make signoff` | the flow from a clean checkout, the ECO, the hand-off views, the full `signoff run` and every own script, with a summary (its steps have run one by one, not yet as one target) |
| `make clock-report`, `make check-routed`, `make slvt-share`, `make scan-flush`, `make idle-power` | the project's own checks of the final database and netlist |

The flow's work folder is `build/flow`, and each stage is redone only when
the content of its inputs changes. The project's own checks are described in
`doc/checks.rst`.
`.ci/run` is the continuous-integration script; it installs pytest and runs
the model tests, `make test` (which includes coverage) and the two four-state
tests, with `make ci-place` beside them. CI places without the timing- and
routability-driven passes (`QUICK_PLACE=1`), which change none of its checks
and took 40 to 59 of the placer's minutes.

## Status

The design is not signed off. The first full pass (run 5) took the RTL of
commit `d5cd6ed` to a routed GDS with no router marker, and the full
`signoff run` in both modes gave SIGNOFF FAIL: 20 checks pass, and `rtl`,
`crossings`, `ir`, `drc`, `clocks` and `electrical` fail, with `slack` and
the throughput goals open. The record is `runs/r05_full_pass.rst`, and every
miss stands in `signoff/pending` with its figure. What passed there:
placement, design, size, structure, grid, equivalence of the synthesized and
final netlists, bench, coverage, mutants, gate-level simulation, LVS,
parasitics, corners, macros, power, exceptions, constraints, SDC and routing.
The project's own scripts on the same database pass, except the clock report
and the floorplan check's new rule on chain ends; the hand-off views were
written from it.

The causes found, and the fixes committed since, which no run has yet
checked on a layout: the tree builder moved the root clock gates away from
the `clk` pin (they are now fixed in place before the tree is built), the
test-mode net went unbuffered (the flow now leaves it free for repair), the
grid's V6 cuts stood 34 nm apart (now 68 nm), and the ring's scan chain ended
on a synchronizer's first stage (the chain order now avoids it). Global
routing goes back to the platform's layer adjustment and its own repair.
Still open without a fix: the u_av1 trees' buffers on the fence's edges,
the VDD drop in the south channel, and the timing ECO, which has not run on
this design.

Every figure that involves memory timing or memory power rests on the
kit's typical-only memory views or on fixed estimates, so it is an estimate.

## RTL freeze

The RTL is frozen at its content of commit `d5cd6ed`, unchanged since, with
99.9% of lines and 99.2% of branches covered in CI. A later RTL change needs
a reason from a report, a review or a failing test. The outline that the 53%
starting utilization gave is fixed with it: a die of 277.344 x 186.300 um
(51,669 um2), a core of 273.024 x 181.980 um (49,685 um2), and 58.7%
utilization with the macros after routing in run 5.
