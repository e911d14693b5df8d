# bobbio-ec

bobbio-ec is the entropy-encoder back end of a multi-format video encoder. It
codes syntax elements from the mode-decision and transform stages into packed
bitstreams on three independent lanes: H.264, HEVC and AVS2 by a binary
arithmetic coder that takes one regular bin and up to four bypass bins a
cycle, and AV1 by a multi-symbol range coder with CDF adaptation that takes
one symbol every two cycles. It is built flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts. The AV1 coders and their CDF memories sit on a switched
rail, VDD_AV1, behind clamps on the always-on rail VDD.

## Release 1.2 in progress: ECO 1, the bin counts

Release 1.1 below is the signed-off release of this commit. Release 1.2 is
not declared: its ECO is built but not signed off.

ECO 1 adds a count of coded bins to each lane, which the stream writer reads
through the ring to append the `cabac_zero_word` that H.264 and HEVC require
(`doc/integration.rst`, "Counting bins for the zero words"). It is built as a
functional ECO on release 1.1's final database: `make eco1-src` applies
`eco/eco1.patch` to a copy of the sources (RTL, model, bench and the
specification), and `make eco1` adds the ECO's cells and routes only the
changed nets (`doc/plan.rst`, "Bin counts (ECO 1)"). Its sign-off
configuration is `signoff/bobbio_ec_eco1.toml`.

| Item | State | Run |
|---|---|---|
| `make signoff` of `v1.1` from a clean checkout in an empty work folder | every step passes, SIGNOFF PASS; figures equal to run 25's | run 26 (`291cab2`) |
| `signoff run signoff/bobbio_ec.toml --release` on run 26's database | SIGNOFF PASS, 29 passed | run 26 |
| Design review of the change | 12 findings, fixed or stated (`doc/design_review.rst`, "ECO 1") | |
| Changed copy: bench, all 12 runs | pass | this commit |
| ECO logic against the changed RTL: equiv, crossings, structure | pass on the placed ECO database | run 27 trial |
| `frozen` (placement, pins, pin order, outline, clock tree with the new sinks excepted) | pass on run 27's first final database | run 27 |
| ECO database: timing, electrical, routing and the rest | open: run 27's final database lost wires in the routing step; fixed in the scripts, `make eco1` not yet run again | run 27 (`runs/r27_eco1.rst`) |

Not signed off: release 1.2 (`make signoff` has not run with the ECO to its
end, and `signoff run signoff/bobbio_ec_eco1.toml --release` has not run on
a correct ECO database). Release 1.1 is rebuilt unchanged by `make`, since the
ECO changes none of its inputs.

## Release 1.1

This commit declares release 1.1 of bobbio-ec: the RTL of `071ca50`, unchanged
since release 1.0, built by the flow of `8aed523` in run 25
(`runs/r25_full_pass.rst`). Release 1.1 is a clock-tree and power release: the
function, the benches and the workloads of release 1.0 stay as they were. On
run 25's final database `signoff run signoff/bobbio_ec.toml --release` gives

    SIGNOFF PASS bobbio_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`make signoff` from a clean checkout of `660991d`, resumed from the
saved stages, passes every step, the project's clock report included, and its own `signoff run` gives SIGNOFF PASS (`runs/r25_full_pass.rst`).

![Final layout of run 25: u_av1 red, VDD cells green, memories blue, fence yellow](runs/r25_final.png)

### Release 1.0 and release 1.1

Each figure names its run and the commit that made it; run 23 is release 1.0
(tag `v1.0`, commit `14e98c3`) and run 25 release 1.1. "sign-off" names a
check of `signoff run`, and a script name one of the project's own checks.
Power is at TT on the sign-off's `workload_av1` over its steady window, in
the functional mode, as in release 1.0. Figures that involve memory timing or
memory power rest on the kit's typical-only memory views or on fixed
estimates, so they are estimates.

| Target | Limit | Release 1.0: run 23 (`5542293`) | Release 1.1: run 25 (`8aed523`) | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with `--release` | PASS, 29 passed | PASS, 29 passed | met |
| Clock network power at the AV1 full load | at most 13.1 mW (run 23 less 20%; sign-off `goals`) | 16.41 mW | 9.05 mW | met |
| Total power at the AV1 full load | at most 58.2 mW (sign-off `goals`) | 61.55 mW (memories 23.09 mW, estimate) | 54.05 mW (memories 23.09 mW, estimate) | met |
| Power by group (sequential / combinational / clock / leakage) | | 10.36 / 11.68 / 16.41 / 0.18 mW | 10.37 / 11.54 / 9.05 / 0.17 mW | |
| Idle standard-cell power (`scripts/idle_power.py`), full load and idle | idle at most 15% of full load | H.264 22.891 / 1.271 mW (5.55%), HEVC 22.895 / 1.271 (5.55%), AVS2 22.930 / 1.271 (5.54%), AV1 37.914 / 1.272 (3.35%) | H.264 17.735 / 1.037 mW (5.85%), HEVC 17.738 / 1.037 (5.85%), AVS2 17.774 / 1.037 (5.84%), AV1 30.502 / 1.038 (3.40%) | met |
| Setup at 900 MHz, func | slack at least 0 at SS, TT, FF | +16.4 / +203.4 / +278.2 ps | +18.2 / +174.3 / +255.1 ps | met |
| Hold, func and scan | slack at least 0 at every corner | +4.6 ps at FF, +5.0 at SS, +9.4 at TT | +5.0 ps at FF, +19.3 at SS, +13.0 at TT | met |
| Clock tree, sign-off | port-register skew 55.6 ps at SS, clock-pin slew 60 ps at TT | 38.1 ps; 42.5 ps | 21.3 ps; 49.6 ps | met |
| Clock report, skew (`scripts/clock_report.tcl`, SS, extracted) | at most 60 ps: VDD registers / u_av1 registers / all | 64.5 / 76.7 / 78.5 ps | 44.2 / 35.1 / 44.2 ps | met (open in 1.0) |
| Clock report, insertion | at most 350 ps at SS | 480.8 ps | 331.2 ps | met (open in 1.0) |
| Clock report, leaf buffers and enable flops | leaf within 20 um of its sinks, enable flop within 10 um of its gate | 50.9 um; 12.2 um | 3.2 um; 3.5 um | met (open in 1.0) |
| Electrical | Liberty and SDC limits | 0 pins over; worst slew 0.3158 ns at SS | 0 pins over; worst slew 0.3196 ns at SS | met |
| Static IR drop at the AV1 full load | 2.4% | VDD 1.31%, VDD_AV1 1.11%, VSS 1.04% | VDD 1.23%, VDD_AV1 1.02%, VSS 0.92% | met |
| SLVT share | at most 32% | 12.2% | 12.2% (9,766 of 80,081) | met |
| Routing, DRC, LVS | no overflow, no marker, clean | pass; 723,638 um of wire | pass; 716,304 um of wire | met |
| Function: bench, coverage, mutants | 2.7 Gbin/s, 1.35 Gsymbol/s; 90%; 26 of 30 and 14 of 20 | 2.7, 1.35; 99.864 / 99.225%; 27/30, 20/20 | 2.7, 1.35; 99.864 / 99.225%; 27/30, 20/20 | met |
| Gate-level simulation, equivalence, registers as in the RTL | pass | 24 of 24; pass; pass | 24 of 24; pass; pass | met |
| Four-state reset and clamp tests, scan flush, UPF check | pass on the final netlist | pass; 7 of 7 chains; pass | pass; 7 of 7 chains; pass | met |
| Always-on crossings over the fence | routed, no repeater inside, slew and setup met | 99 of 99, worst +44.0 ps | 99 of 99, worst +21.9 ps | met |
| Hand-off views read back | at the slow, typical and fast corners | pass | pass | met |
| Die area | at most 51,700 um2 | 51,669.2 um2 | 51,669.2 um2 | met |
| Lanes | 3 to 5, nearest 51,000 instances | 3 (76,860 cells synthesized) | 3 (the same netlist) | met |
| Range update after acceptance | at most 5 cycles | held by RTL assertions in every bench run | the same | met |


### Release notes

What changed, all in the tree stage of the flow (`flow/cts.tcl`,
`flow/post_cts.tcl`, `flow/short_branch.tcl`, `flow/clock_balance.tcl`); the
RTL, the constraints, the floorplan, the placement and the route stage's
repair are release 1.0's (the route stage now also reports its
legalizations):

* The tree builder takes buffers from `BUFx4f` to `BUFx24`, `BUFx12f` at its
  roots and `BUFx8` at the leaves, over clusters of twenty sinks within
  20 um. Release 1.0's builder had no buffer list and used `BUFx24` alone at
  every level: at the AV1 full load its 1,146 of them drew 15.7 of the clock
  network's 16.4 mW, most of it their own internal power (run 24 diagnosis,
  `runs/r24_clock_diagnosis.rst`).
* Two `BUFx24` root buffers at the `clk` pin, one for the nine root gates
  alone. The gates are `ICGx8DC` and drive their region taps directly: the
  builder's two levels on each AV1 gate's net (83 ps), which it had placed
  over the CDF stores where the legalization moved them up to 39.5 um, are
  gone.
* After the tree, leaf balancing puts `BUFx8` buffers between early leaf
  buffers and their registers or memories, and the enable flops get a string
  of `BUFx4f` buffers that sets them at the registers' mean arrival, within
  the sign-off's port-register skew. The latency balancer's fourteen delay
  buffers ahead of the enable flops are gone. Run 24 had used `BUFx4f` for
  the balance buffers and set the enable flops halfway between the gates and
  the registers; its sign-off `clocks` check failed on both
  (`runs/r24_full_pass.rst`), and run 25 carries the fixes.
* Each gate's enable flop is placed beside its gate before the tree.
* `[[goal]]` entries for `clock_power_mw` (at most 13.1 mW) and `power_mw`
  (at most 58.2 mW) in `signoff/bobbio_ec.toml`.
* New scripts: `scripts/clock_power.tcl` (clock network power by part and
  clock net), `scripts/clock_power_split.py` (the same by workload, from the
  idle-power runs), `scripts/clock_levels.py` (the tree's levels),
  `scripts/cts_trial.sh` (the tree stage on a saved placement) and
  `flow/legalize_report.tcl` (the cells that each legalization moves).

Signed off on run 25 by `signoff run --release` (`build/signoff/r25_release`):
lock, design, bench, coverage, mutants, placement, size, structure, grid,
crossings, equiv, macros, parasitics, electrical, slack, corners, lvs, power,
constrained, clocks, exceptions, sdc, gatesim, ir, routing, drc, rtl, goals
and record. The project's own scripts all pass on run 25 through `make
signoff`, the clock report included, so the `clock_skew` row has left
`signoff/pending`.

Open: nothing in `signoff/pending`. Margins that landed below release 1.0's,
with their reason in run 25's record: the worst slew at SS is 0.3196 ns
against 0.32 ns (0.3158 ns in release 1.0), and the crossings' worst setup
slack +21.9 ps (+44.0 ps).

Not applicable or not run, as the sign-off states:

* frozen (the configuration freezes nothing), antenna (the kit has no
  antenna rules), rebuilt (no rebuilt view listed), levels (no hardened
  macro), faults (no project fault listed);
* drc ran its deck on 107 of 532 of the die's windows; the markers of
  the rules that stock blocks break too are not judged;
* lvs traces the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and takes the memories as their LEF pins;
* equiv compares with `scan_en` and `test_mode` at 0, leaves the
  `scan_out` ports out, and 99 of 28,880 compare points rest on random
  cycles rather than a proof;
* the crossings check judges structure only, and did not search the scan
  mode; Gray coding, pulse widths and data stability are left to the bench;
  `rst_n` and `pwr_av1_iso` are listed with a reason and not verified;
* every figure that involves memory timing or memory power rests on the
  kit's typical-only memory views or on fixed estimates, so it is an
  estimate; IR drop is static with ideal supplies at the bumps;
* mutants 4, 8 and 15 survive the bench: 8 and 15 are caught by the clamp
  test, which the mutants check does not run, and 4 is argued equivalent in
  `doc/checks.rst`;
* `pwr_av1_iso`, `rst_n` and `ring_rst_n` are timed by `set_max_delay`
  alone, with no port budget.

Not run in this release: `make signoff` from an empty work folder. Run 25
resumed from run 23's synthesis, floorplan and placement, whose inputs are
unchanged by content, and rebuilt the tree stage and everything after it.
No RTL clock gate was added: the clock network's power fell below the goal
without one, so the registers that keep their value on most cycles of the
AV1 full load stay on their gates' clocks as in release 1.0.

### Rebuilding release 1.0

    git checkout v1.0
    make signoff
    signoff run signoff/bobbio_ec.toml --release --out build/signoff/release -D work=build/flow/eco

Release 1.0's records are `runs/r23_full_pass.rst` and `runs/signoff.csv` as
tagged. Use a work folder of its own (`build` is a link), since
the flow redoes a stage whenever its inputs' content differs from the one
that built it.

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
| `make test` | the test command: the input stage's single-group decode against the model (`tests/single_group/single_group.sh`), `signoff run signoff/bobbio_ec.toml --only lock,design,bench,coverage,mutants`, then the same for ECO 1's changed copy (`make eco1-test`) |
| `make eco1-src` | applies `eco/eco1.patch` to a copy of the sources in `build/eco1/src` and writes the bench's expected counts from the changed model |
| `make eco1` | ECO 1 on release 1.1's final database, into `build/eco1/flow` |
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
stage's key). Run 23 ran from an empty work folder on this machine (15 cores,
47 GB), with nothing else beside the flow; run 25 reused run 23's stages up
to placement and ran the rest:

| Stage | Run 23 | Run 25 |
|---|---|---|
| synthesis | 3 min | reused |
| floorplan and grid | 3 min | reused |
| global placement, timing-driven | 21 min | reused |
| placement repair and legalization | 13 min | reused |
| clock tree and its repair | 8 min | 11 min |
| global routing with its repair | 35 min | 28 min |
| detailed routing | 49 min, 35.6 GB | 44 min, 35.4 GB |
| fill, final report, GDS | 5 min | 5 min |
| ECO (flavour swaps, report, GDS) | 8 min | 8 min |
| hand-off views, read-back, `signoff run --record` and own scripts | about 50 min | 36 min (`signoff run --release` beside it) |

`make signoff` from a clean checkout therefore takes about 3 h 15 min,
inside one working session of six hours; after a stop it resumes from the
saved stages. `signoff run --release` takes about 16 minutes more. The
project's own checks are described in `doc/checks.rst`.
`.ci/run` is the continuous-integration script; it installs pytest and runs
the model tests, `make test` (which includes coverage) and the two four-state
tests, with `make ci-place` beside them. CI places without the timing- and
routability-driven passes (`QUICK_PLACE=1`), which change none of its checks.

## Status

Signed off on run 25 (release 1.1): `signoff run --release` gives SIGNOFF
PASS, with every sign-off check passed or not applicable, and `make signoff`
passes every step. Closed with it: setup and hold at every corner in both
modes, electrical, the sign-off clocks check, routing, DRC, LVS, the
registers and equivalence against the RTL, gate-level simulation, IR drop,
power and both power goals, the function checks, and every project check:
power intent, crossings, four-state tests, scan, SLVT, idle power, hand-off
views and the clock report (skew 44.2 ps, insertion 331.2 ps at SS), which
was open in release 1.0.

Open: nothing in `signoff/pending`. Run 24, the first full pass of the new
tree, is recorded in `runs/r24_full_pass.rst`: its sign-off `clocks` check
failed on the enable flops' port-register skew and on the clock-pin slew
behind the balance buffers, and run 25 carries the two fixes.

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
