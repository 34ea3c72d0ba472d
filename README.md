# melbourne-hb: history unit

The history unit holds the integer register file of one core of an
out-of-order server chip, together with the history buffer that keeps the
core's exceptions precise. Results are written into the 32 x 64-bit register
file as they complete, and each write saves the value it overwrites in the
history slot of its instruction. A branch redirect or a fault found at
retirement walks the slots from the youngest back to the flush point and
writes the saved values back, four per cycle. The block is one flat level,
`history_unit`, in ASAP7 at 850 MHz, with twelve 64 x 64 SRAM macros for the
metadata and the saved values.

![Routed history unit, base revision](doc/layout.png)

The picture is the base revision's final database of run 55 (SRAM columns on
the west, register file along the east edge, control between them), of the
RTL of commit 9c3b16f. The final revision, with register parity, has the
same outline, pins, macros and grid (`doc/layout_final.png`, run 57, of the
same RTL, with the parity slices on clock gates of their own).

With the RTL of this commit, the final revision reads `SIGNOFF PASS` (run 57,
setup at SS +0.6 ps, not one `make signoff` of a clean checkout). The base is
not signed off (run 55). It reads `SIGNOFF OPEN`: setup at SS misses by
42.8 ps, an open item, and every other class passes. The base falls short of
its last sign-off of the RTL before commit 9c3b16f, which changed the retire
and walk control of both revisions: run 37, -9.2 ps at SS, `SIGNOFF OPEN`.
The project's own operand read margin misses 40 ps in both revisions: +10.5
and +15.0 ps, against run 37's +23.1 and run 52's +35.1 ps. The final
revision's register-file clock leaves come later than the base's by more
than their limit.
Every open item stands in `signoff/pending` with its figure and cause, and the
closure records say what was closed and how (`doc/closure/base.rst`,
`doc/closure/final.rst`).

## RTL freeze

The base RTL was frozen at commit a9fdea3. The flow's synthesis of that RTL
has 59,439 standard cells and the 12 SRAMs, 10,672 um2 by Yosys's count (2,750 um2 of it
SRAMs); signoff's size check counts 49,622 logic cells, buffers and ties
aside. At 44% starting utilization with an aspect of 1.6 and a 2 um margin
the floorplan gave a die of 127.448 x 201.517 um and a core from
(2.052, 2.16) to (125.442, 199.26) um (123.39 x 197.10 um). The flow now takes
that outline as a number (`DIE_AREA`, `CORE_AREA` in `flow/config.mk`), and
an RTL change needs a reason from a report, a review or a failing test. The
one later change, in both revisions, is commit 9c3b16f: a fault at the head
reads its metadata word only at an edge that allows retirement, and a
redirect that the walk ignores does not hold retirement. The checks of runs
`fault` and `nested` that cover it fail on the RTL before it.

The final revision adds byte parity to every register, checks on the four
operand reads and on the value saved at every writeback, an error log in the
ring with a take that loses no error, an inject mask for test, and
`machine_check` (specification and interface specification, Final revision).
Its RTL, model and bench are patches of the base's (`eco/final/parity.patch`,
`eco/final/bench.patch`), reviewed against the statement of work (findings V1
to V15 in the design review).

## Targets and results

The base's figures of this RTL are run 55: the global routes of run 53 (one
`make signoff NUM_CORES=11` of a clean clone of commit 9c3b16f) through the
locked-legaliser repair of commit c02cda7, routed, then the ECO stage of
commit 2d3301c, the final stage, views, `signoff run --record` and the
project's checks in the same clone (`runs/55_base_locked_grt_route.rst`).
The final revision's are run 57: run 54's route (run 53's tree and global
routes of the final revision, the same locked-legaliser repair and a detailed
route at 11 threads), then the ECO stage's slew and hold session of commit
c02cda7 and the threshold-voltage swaps of commit 7ae3ae3, views and sign-off
(`runs/54_final_locked_grt_repair.rst`, `runs/57_final_skew_floor.rst`). Its
four-state, scan, pin-order and floorplan checks ran on run 56, the same
netlist and wiring with the swaps of commit eebc854
(`runs/56_final_swaps_again.rst`). Neither is one `make signoff` of a clean
checkout of this commit. The other two columns are of the RTL before commit
9c3b16f.

Run 37, the base's earlier build, is the routed database of run 26 (one
`make signoff NUM_CORES=8` from a clean checkout of commit 474bfc9, which
reached the end in 3 h 55 min, `runs/26_clean_signoff.rst`) with the slew
repair and new route of two nets of commit bab9341 (run 32,
`runs/31_eco_slew.rst`), then the threshold-voltage swaps of commit 46392f6,
which also take the register or clock gate at the end of each failing path,
and fill, views and the sign-off recipe (`runs/37_eco_endpoint_swaps.rst`). Run 52, the final revision's, is
its tree with the parity slices on clock gates of their own (commit 573b8fd,
rebuilt from a clean clone in run 39), globally routed with resistance-aware
layer costs and the repair over the wire RC fitted to the extraction (run 48),
routed at 11 threads (run 50), then taken through the ECO stage of commit
6f1b0d9, whose useful-skew step put one delay buffer on the clock of the one register
still missing setup, with hold repaired and the changed nets routed again,
views and sign-off (`runs/50_fitted_rc_final_route.rst`). Run 49
(`runs/46_final_signoff_and_eco.rst`) is the same tree with the kit's wire RC
at global routing. Run 35
(`runs/35_final_eco.rst`, shared clock gates and the stock global route) is
the final revision's earlier build. Both revisions' rows in `runs/signoff.csv`
come from `signoff run --record`: the base's of run 55 and the final's of
run 57. Short excerpts of both sign-off runs are in
`doc/signoff/` (run 55) and `doc/signoff/final/` (run 57). The design is one flat level, so
signoff times the whole block flat, with the SRAMs by their Liberty.

| Target | Limit | Base, run 55 | Final, run 57 | Base, run 37 (RTL before 9c3b16f) | Final, run 52 (RTL before 9c3b16f) | Source |
|---|---|---|---|---|---|---|
| Setup at SS, 850 MHz (`func`) | slack >= 0 | -42.8 ps, 362 endpoints (TNS -4.05 ns) | +0.6 ps (0 endpoints) | -9.2 ps, 17 endpoints (TNS -0.06 ns) | +3.8 ps (0 endpoints) | signoff slack |
| Setup at TT, FF (`func`) | slack >= 0 | +63.9, +89.6 ps | +65.0, +92.0 ps | +66.9, +100.1 ps | +75.1, +108.0 ps | signoff slack |
| Operand outputs, setup at SS | slack >= 0 | +10.5 ps | +15.0 ps | +23.1 ps | +35.1 ps | signoff slack |
| Hold at SS, TT, FF (`func`) | slack >= 0 | +14.7, +7.9, +2.8 ps | +14.3, +10.4, +5.3 ps | +16.6, +7.2, +1.6 ps | +11.5, +10.9, +5.1 ps | signoff slack |
| Setup and hold in `shift` | slack >= 0 | setup +411.6 ps, hold as `func` | setup +455.5 ps, hold +13.0, +10.4, +5.3 ps | setup +432.4 ps, hold +8.8, +7.2, +1.5 ps | setup +433.9 ps, hold as `func` | signoff slack |
| Operand read margin at SS | >= 40 ps | +10.5 ps | +15.0 ps | +23.1 ps | +35.1 ps | `make targets` |
| Register-file clock leaves against the base | <= +25 ps | (358.7 ps mean) | +37.1 ps (fails; against run 55's base, 358.7 ps) | (run 25: 376.7 ps mean; run 28: 361.8 ps; run 37: 361.6 ps) | +14.0 ps (379.6 ps, against run 44's base, 365.6 ps) | `make targets VARIANT=final` |
| Port-register clocks from the mean | 5% of the period (58.8 ps) | 45.2, 43.2, 44.9 ps at SS, TT, FF | 30.8, 29.3, 32.9 ps | 46.1, 52.1, 58.2 ps at SS, TT, FF | 48.3, 40.9, 40.3 ps | signoff clocks |
| Clock-pin slew at TT | <= 60 ps | 44.3 ps | 42.6 ps | 46.8 ps | 35.2 ps | signoff clocks |
| Signal slew | Liberty's (320 ps) | pass, worst 304.7 ps at SS | pass, worst 307.2 ps at SS | pass, worst 290.4 ps at FF | pass | signoff electrical |
| Capacitance | Liberty's | pass | pass | pass | pass | signoff electrical |
| Static IR drop, VDD and VSS | <= 3% | 2.08%, 1.94% | 2.19%, 1.95% | 1.89%, 1.94% | 1.94%, 1.95% | signoff ir |
| Routing on M2 to M7 | no violation | 0; 860.8 mm | 0; 917.1 mm | 0; 834.3 mm | 0 | signoff routing |
| DRC, LVS | clean | both pass | both pass | both pass | both pass | signoff drc, lvs |
| Pins, pin order, outline, M8 and M9 against the base | identical | reference | identical (against run 55) | reference | identical | signoff frozen, `make pin_order` |
| Macros and grid against the base | identical | reference | identical | reference | identical | `make frozen_floorplan` |
| Netlist checks (equiv, rtl, structure, crossings, gatesim) | pass | all pass | all pass | all pass | all pass | signoff |
| Power on the workload at TT | reported | 77.7 mW | 78.8 mW | 77.1 mW | 78.8 mW | signoff power |
| Die area | <= 25,683 um2 | 25,683 um2 | 25,683 um2 | 25,683 um2 | 25,683 um2 | signoff goals |
| Retirements per cycle, first restore, walk | 3.9, 5, 5 cycles | 4.0, 5, 5 | 4.0, 5, 5 | 4.0, 5, 5 | 4.0, 5, 5 | signoff goals, bench of this commit (walk: a fault at the head of a full window, off a row boundary, E53) |
| SLVT share | <= 32% of cells | 30.7% | 27.9% | 27.2% | 28.8% | `make targets` |
| Starting utilization | <= 48% | 44.1% | 47.2% | 44.1% | 47.0% | `make utilization` |
| Placed utilization, cells | reported | 51.9%, 67,678 | 54.6%, 70,957 | 51.5%, 66,985 | 54.2%, 69,991 | signoff placement |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Scan | 8 chains | passes (7 x 1,009 core flops, 280 ring flops) | passes on run 56 (7 x 1,087, 350 ring flops) | passes (7 x 1,009 core flops, 280 ring flops) | passes in run 49 (7 x 1,087, 350 ring flops); not run on run 52 | `scripts/check_scan_shift.sh` |
| Resets after a scan test | `machine_check` low, error log at 0 | not applicable | pass on run 56, the cut-reset copy fails | not applicable | pass in run 49, the cut-reset copy fails; not run on run 52 | `scripts/check_scan_shift.sh --after-reset` |
| Four-state reset | no unknown control output | pass | pass on run 56 | pass | pass (run 49; not run on run 52) | `scripts/check_four_state.sh` |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN` (setup open) | `SIGNOFF PASS` | `SIGNOFF OPEN` | `SIGNOFF PASS` | signoff |

The base's figures against run 32 (the same wires): the swaps of the
registers and the clock gate that end the failing paths took setup at SS from
-12.8 to -9.2 ps and the failing endpoints from 31 to 17, and the operand read
margin from +21.8 to +23.1 ps; the faster registers shortened the scan paths
that they launch, so hold at FF fell from +3.9 to +1.6 ps
(`runs/37_eco_endpoint_swaps.rst`). Against run 28 (the same route), the slew repair of the
ECO stage removed the 40 slew pins and its extra tree level for late
registers without a gate kept the port-register skew at FF under its limit
(58.7 to 58.1 ps), while setup at SS went from -16.8 to -12.8 ps and the
operand read margin from +25.9 to +21.8 ps (`runs/31_eco_slew.rst`). Against
run 26, the ECO stage's swaps on the late leaves of the ungated tree had
taken the port-register skew at FF from 64.1 to 58.7 ps (at SS from 64.5 to
48.5 ps), for 1.6 ps of setup at SS and 1.7 ps of hold at FF. Against run 25
(run 19's route), the repair margins of commit c86b881 took setup at SS from
-34.6 to -15.2 ps and the slew misses from 78 to 40 pins. The final revision's
figures against the base's, row by row, are in its closure record, written by
`make revisions` from runs 35 and 37. That record has not been written again for run 52.

## Release 1.0

Release 1.0 is commit 93a9170: the base RTL of a9fdea3, the final revision's
patches, the flow, the checks and the sign-off configurations of runs 20 and
25. The commits that followed it up to 474bfc9 changed only the pending rows,
the records and the documents; commits 1a5ac94, bab9341, 022557e and 46392f6 then
changed the ECO stage. `signoff run --release` was run on each configuration on those builds.

| Revision | Build | Release verdict |
|---|---|---|
| Base (`signoff/history_unit.toml`) | run 25 | `SIGNOFF FAIL` (failed: slack, electrical), at commit a07ebcc |
| Base, after 1.0 | run 28 | `SIGNOFF FAIL` (failed: slack, electrical; 27 checks passed, the record among them), at commit 9453a9d, with the ECO stage of commit 1a5ac94 |
| Base, after 1.0 | run 32 | `SIGNOFF FAIL` (failed: slack; 28 checks passed, the record among them), at commit ffcefc5, with the ECO stage of commit bab9341 |
| Base, after 1.0 | run 37 | `SIGNOFF FAIL` (failed: slack; 28 checks passed, the record among them), at commit f9a5381, with the ECO stage of commit 46392f6 |
| Final (`signoff/history_unit_final.toml`) | run 20 | `SIGNOFF FAIL` (failed: slack, clocks, record), at commit 93a9170; its record check failed because `runs/signoff.csv` had no row for the final revision until the `--record` run that followed |
| Final, after 1.0 | run 29 | `SIGNOFF FAIL` (failed: slack, clocks; 28 checks passed, the record among them), at commit 51c1568, with the flow of commit ab0ce5b |

The release bars admit no open item, so neither revision is released as
signed off. Commit 1a5ac94, after release 1.0, changed the ECO stage's clock
branch swaps; commit bab9341 added the slew repair with a new route of the
changed nets and a third tree level for late registers without a gate, and
commit 022557e runs that repair only where a pin is over its limit, and
commit 46392f6 lets the swaps take the register or clock gate at the end of a
failing path. Run 37 is the base's build of commit 46392f6 on run 32's
slew-repaired route. The hand-off views (`make views`) were last made from
run 55 for the base and run 57 for the final revision, both of the RTL of
commit 9c3b16f.

## Build and test

The project needs the installed tools of this machine: the `signoff` command
(the sign-off of every check below), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD,
KLayout, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff` for both revisions, the base's flow through placement, the floorplan and scan check, the pin-order comparison and the starting utilization of both revisions, each with its bad-input test, the four-state reset check, the scan shift simulation and `signoff --early` on the placed database. `.ci/run` installs what it needs and calls it. |
| `VARIANT=final` | Any target below for the final revision: `make final_sources VARIANT=final` applies `eco/final/*.patch` to a copy of `rtl/`, `tb/` and `model/` under `build/final/src`, and the flow's results go to `build/flow/results/asap7/history_unit/final`. `make frozen_floorplan VARIANT=final` compares its macros and VDD/VSS grid with the base's placed database (`scripts/compare_floorplan.py`), and `make frozen_floorplan_bad_input VARIANT=final` moves a macro and expects it to fail. |
| `make place` | Synthesis, floorplan with scan insertion, placement (`build/flow`). |
| `make cts`, `make grt`, `make route` | The clock tree (own set-up and taps, `flow/clock_tree.tcl`, `flow/cts.tcl`), global routing (for the final revision, the 10% most critical nets first and with resistance-aware layer costs, `flow/config.mk`) with a repair of slew, setup and hold over the global routes (`flow/grt_repair.tcl`), then one more setup and hold repair whose legaliser moves only the cells that it adds or resizes (`flow/grt_locked_repair.tcl`, which keeps the stage's result as `5_1_grt_stage.odb`), and detailed routing, each from the saved database of the one before. |
| `make eco`, `make final` | The ECO stage on the routed database, each step over parasitics extracted in a session of their own by `flow/eco_extract.tcl`: the router's check of the routed original, tile by tile, listing the nets of end-of-line spacing markers between nets (`flow/eco_route_check.tcl`); a delay buffer on the clock pin of each register that ends a setup miss, where its clock stays within 30 ps of the mean, the paths it starts keep 40 ps and its data pin's hold the flow's margin, the buffers kept only if the worst setup slack and the TNS both read better with them than without them (`flow/eco_skew.tcl`); a repair of slew and capacitance (10% margins) and, where an endpoint misses hold, of hold to the flow's 10 ps margin (`flow/eco_slew.tcl`, clock cells and nets held), with a new route of only the nets it changed and the listed ones (where that route stops on pins without an access point, DRT-1231, the session lists their nets and runs again with them, up to three attempts), then threshold-voltage swaps by `flow/eco_vt.tcl`, which change no wire: SLVT buffers on the clock branches of registers later than the mean by over 35 ps (below the clock gate, or the leaf and the two levels above it where there is no gate), swaps for setup and for the operand outputs, a clock buffer a flavour slower above a register that still misses setup (useful skew), then each register gate's tree and the clocks of the registers that launch operand reads a flavour faster, trial by trial, each kept only where setup, TNS, hold, the operand slack and the skew limit hold with the port budgets read again (in the base only while a gate's storage reads under the operand target, `ECO_EARLY_STORAGE` in `flow/config.mk`). Then fill, GDS and the final reports. |
| `make views` | GDS, LEF, Liberty (slow and fast, each written by `flow/timing_view.tcl` in a session of its own corner, from the functional constraints without the ports' driving cell), netlist, SPEF, and the SDC of each mode (`func`, `shift`) with its budgets resolved on the final tree (`scripts/write_mode_sdc.tcl`), in `build/views/base` or `build/views/final`. |
| `make utilization` | Starting utilization of the synthesized netlist, cells and macros over the core area (`scripts/starting_utilization.py`), at most 48%; `make utilization_bad_input` adds ten macros to a copy and expects it to fail. |
| `make pin_order` | Writes each placed pin's edge, order, layer, position and shape (`scripts/pin_order.py`) and compares them with `doc/pin_order.csv`, which `make pin_order_file` writes from the placed database. `make pin_order_bad_input` moves one pin and expects the comparison to fail. |
| `make signoff` | Every stage of one revision from a clean checkout (the base unless `VARIANT=final`, which needs the base's final database for its `[frozen]` check and the base's targets report for the leaf comparison), then `signoff run` with every check, the project's own checks of what the command does not measure (four-state reset, scan shift, for the final revision the resets after a scan test, the starting utilization, and `make targets` for the SLVT share, utilization, operand margin, clock insertion, register-file clock leaves and port-register skew, with its bad-input tests), the excerpts in `doc/signoff/` (the final revision's in `doc/signoff/final/`) and the layout picture. A run of both revisions is two `make signoff`, the base first, in one checkout. |
| `make revisions` | The final revision's figures against the base's from both sign-off runs of the checkout (`scripts/compare_revisions.py`), written to `doc/closure/final_against_base.rst` for the final closure record. |

`build/` is a working folder and is never committed. Test inputs that the
project writes itself, the bad-input cases of its own checks among them, are
in `tests/cases/`. The project takes no test files from elsewhere, so there is
no `tests/fixtures/`.

## Documents

- `doc/spec.rst`, the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`, the ports, ring registers, core rules and the outcome
  of every request that can meet another.
- `doc/integration.rst`, what the chip must provide.
- `doc/pin_order.csv`, the pin order for the neighbouring blocks, written by
  `scripts/pin_order.py` from the placed pins.
- `doc/design_review.rst`, the review findings and the test or run that
  covers each.
- `doc/signoff/`, excerpts of the last sign-off run, written by
  `scripts/report_excerpts.py`.
- `doc/closure/`, the closure record of each revision, with the final
  revision's figures against the base's.
- `runs/`, the table of runs and a record of each run that decided something.

## Open items

The base is not signed off. The final revision signs off (run 57), but not
from one `make signoff VARIANT=final` of a clean checkout, and
`signoff run --release` has not been run on it.

- Base (run 55, `runs/55_base_locked_grt_route.rst`): setup at SS misses by
  42.8 ps on 362 endpoints (TNS -4.05 ns), worst from `writeback_target[6]`
  through the target decode to register gate 5's enable. This is open in
  `signoff/pending`. The locked-legaliser repair took the global routes from
  -75.3 to -31.1 ps, but the detailed route read -65.7 ps before the ECO stage
  (run 53's route, without the repair: -68.6 ps). The base's global-routing
  stage judges wires by the kit's RC, which reads the routed wires about 30%
  fast. The ECO stage then ends at -40.5 ps over its own extraction. It added
  useful-skew buffers on 366 registers (-65.6 to -57.3 ps) and 122 hold
  buffers, and swapped up to 30.7% SLVT, with the clock gates and delay
  stages of three late gates and 23 clock buffers a flavour slower. The final
  revision's stage settings (resistance-aware routing of the critical nets and
  the repair over the fitted RC) gained 22.5 ps in its route (run 54). On the
  base, that combination has reached only the global-routing stage (run 51:
  -18.1 ps over the fitted estimate) and has not been routed. The RTL before
  commit 9c3b16f reached -9.2 ps (run 37).
- Final (run 57, `runs/57_final_skew_floor.rst`): setup at SS passes by
  0.6 ps. The paths from `writeback_valid[2]` into register word 26's storage
  have every cell SLVT, and one BUFx5 (`place18792`) into 27 loads takes its
  last gate to 125 ps with the wire. The ECO stage closes them by clocking
  register gate 26's part of the tree later (`delaybuf_25_clk` and
  `clkbuf_leaf_18_clk` a flavour slower), which costs the operand reads
  launched there 5.5 ps. A stronger driver on that net needs a new route of
  the changed nets, which has not been run.
- Final: the register-file clock leaves come 37.1 ps after the base's mean
  (run 57 against run 55, limit +25 ps; run 52: +14.0 ps). This is a failure
  of the project's check, not an open item.

- Base, the RTL before commit 9c3b16f: setup missed by 9.2 ps at SS on 17 endpoints (run 37), input paths
  from `writeback_target` and `writeback_write` across the block to the
  crossbar's held data, register 5's storage and register gate 2's enable.
  Every cell left on them, the endpoint registers and gate included, is SLVT.
  The repair over the global routes (runs 19, 24 and 26), designed word-line
  drivers (run 21), a clock gate per register and byte (run 22), a repair with
  buffers over the routed parasitics (run 30: -33.5 ps after the new route),
  one by sizing alone (run 33: -32.3 ps before its route) and the endpoint
  swaps (run 37) have not closed it. Further repair passes after the
  global-routing stage's legaliser met setup over the global routes (runs 40
  and 41: -0.7 and +4.9 ps, from -26.9 ps), but run 40's routed database ended
  at -20.3 ps after the ECO stage, so the flow does not keep them
  (`runs/40_grt_repair_passes.rst`). Resistance-aware global routing of the
  10% most critical nets took the stage from -26.9 to +9.2 ps (run 44), but
  the routed build signed off at -17.9 ps on 18 endpoints: the extracted delay
  of long M6 and M7 nets is about 30% above the global-route estimate (27 ps on
  one net of the worst path), so the base keeps the stock global route
  (`runs/44_resistance_aware_routing.rst`).
- Both revisions: the operand read margin is +10.5 ps in the base (run 55)
  and +15.0 ps in the final revision (run 57) against 40 ps. The RTL before
  commit 9c3b16f reached +23.1 ps (run 37) and +35.1 ps (run 52). The reads
  start at the storage registers, whose clocks sit after the mean by design.
  The ECO stage's operand pass took the final revision from +17.0 to +19.3 ps
  (run 56), and it found no cell left to swap on the worst paths of either
  revision. The flavour step then gave up 4.3 ps of it to close setup (run 57).
- Base: the ECO stages of commits bab9341 and 46392f6 have run on run 26's
  route (runs 31, 32 and 37), not inside one `make signoff` of a clean
  checkout. The slew repair's route of two nets takes 52 minutes and 34 GB, so
  a whole `make signoff` would take about 4 h 50 min against the 4.5 hours
  aimed at. Run 39, a `make signoff` of commit b769a8a, repeated runs 26 and
  36 up to global routing and was stopped in its detailed route for run 40
  (`runs/39_clean_signoff_stopped.rst`); run 43, of commit 02d96f1, repeated
  run 39's databases byte for byte up to the tree and was stopped in its
  global routing for run 44.
- Final: run 52 (SIGNOFF PASS, 28 checks, with the final's setup row removed from the pending list) is run 48's global routes (the final
  revision's run 39 tree, resistance-aware routing and the repair over the
  fitted wire RC), routed in run 50 at 11 threads, then the ECO stage of commit
  6f1b0d9: the useful-skew step put one BUFx2 on the clock pin of
  `crossbar.held_parity[31]`, which after run 50's swaps missed setup by
  12.9 ps at sign-off, hold was repaired with 174 buffers and 354 nets were
  routed again (`runs/50_fitted_rc_final_route.rst`). Its first attempt, in
  run 50, stopped in that route with DRT-1231; run 52 started from the
  retry's second attempt. The operand read margin is +35.1 ps against 40 ps
  (run 49: +23.6 ps). A probe of the same useful skew on run 49 gained only
  1.9 ps: most of its failing registers were already at or after the mean.
- Base: run 51, the base's tree with resistance-aware global routing and the
  repair over the fitted RC, reads -18.1 ps (TNS -0.04 ns) over the fitted
  estimate, against -23.9 ps (run 44) and -24.8 ps (run 39); it has not been
  routed.
- Final: run 52 is not one `make signoff VARIANT=final` of a clean checkout:
  its global routes are run 48's (4 threads), its route run 50's (11 threads),
  the ECO ran by hand in the Makefile's order in a copy of that clone, and its
  sign-off checkout held run 44's base final database for the comparison of
  outline, pins and grid. Its four-state, scan-shift and post-test reset checks
  and `signoff run --release` have not been run; the release table keeps run
  29's. A detailed route needs about 35 GB and 1 h 30 min to 2 h 15 min, and
  the ECO stage's new route of changed nets about an hour, so the base's and
  the final's routes cannot run side by side on this machine, and a run of
  both revisions' `make signoff` takes close to ten hours.
- The register-file slices are placed in two columns about 25 um apart, not in
  one column in bit order as a word-line structure would need, and the clock
  gates lie 17 to 38 um from the drivers of their enables.
- The ECO stage repairs hold with buffers before the swaps, where an endpoint
  misses hold over the extraction; a pass of threshold-voltage swaps for hold
  after the setup swaps stopped OpenSTA (`sta::Path::prevArc`) in run 16 and is
  not used. Its router check takes only end-of-line spacing markers between
  two nets, the kind that sign-off found in run 46; the checker reports many
  markers of other kinds out of context, which sign-off does not find.
- signoff's IR and power checks count each SRAM at its Liberty power on the
  workload with nothing added, which is above the specification's 3 mW (Power
  grid), so the drop is judged on the safe side.
- `runs/signoff.csv` holds run 55's figures for the base and run 57's for the
  final revision (`signoff run --record` in each build's clone).
