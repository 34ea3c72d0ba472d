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

The picture is the base revision's final database of run 62 (SRAM columns on
the west, register file along the east edge, control between them), of the
RTL of commit 9c3b16f. The final revision, with register parity, has the
same outline, pins, macros and grid (`doc/layout_final.png`, run 66, of the
same RTL, with the parity slices on clock gates of their own).

With the RTL of this commit, the final revision reads `SIGNOFF PASS` (run 66,
setup at SS +3.6 ps), but not from one `make signoff` of a clean checkout.
The base reads `SIGNOFF OPEN` (run 62): setup at SS misses by 6.2 ps on 3
endpoints, an open item, and every other class passes. The RTL before commit
9c3b16f, which changed the retire and walk control of both revisions, reached
-9.2 ps in the base (run 37). The project's own operand read margin of
40 ps is met in the final revision, +42.6 ps, and missed in the base,
+37.1 ps, against +35.1 and +23.1 ps before commit 9c3b16f (runs 52 and 37).
The final revision's register-file clock leaves (375.3 ps, run 66) come
14.9 ps after the base's mean of run 62 (360.4 ps), inside their limit of
25 ps.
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

The base's figures of this RTL are run 62. Run 53 is one `make signoff
NUM_CORES=11` of a clean clone of commit 9c3b16f. Its tree went through the
global routing of this commit's flow (the resistance-aware route and the
repair over the fitted RC, then the locked-legaliser repair), the detailed
route and the ECO stage's slew and hold session (run 61), then the
threshold-voltage session of this commit's flow with its hold mend, the
final stage, views, `signoff run --record` and the project's checks, in a
copy of that clone (`runs/61_base_resistance_aware_fitted_rc.rst`,
`runs/62_base_hold_mend.rst`).

The final revision's figures are run 66. Run 54 is run 53's tree and global
routes of the final revision, with the same repair and a detailed route at 11
threads. Run 66 took that route through this commit's ECO stage, with the
logic cells on the worst operand reads sized up and a new route of their nets
at 12 threads, then the final stage, views, `signoff run --record` against
run 62's base and the project's checks, in run 54's clone
(`runs/54_final_locked_grt_repair.rst`,
`runs/66_final_operand_logic_sizing.rst`).

Neither is one `make signoff` of a clean checkout of this commit.

The last two columns are the builds of the RTL before commit 9c3b16f (runs
37 and 52, `runs/37_eco_endpoint_swaps.rst`, `runs/50_fitted_rc_final_route.rst`).
Both revisions' rows in `runs/signoff.csv` come from `signoff run --record`
of runs 62 and 66. Short excerpts of both sign-off runs are in `doc/signoff/`
(run 62) and `doc/signoff/final/` (run 66). The design is one flat level, so
signoff times the whole block flat, with the SRAMs by their Liberty.

| Target | Limit | Base, run 62 | Final, run 66 | Base, run 37 (RTL before 9c3b16f) | Final, run 52 (RTL before 9c3b16f) | Source |
|---|---|---|---|---|---|---|
| Setup at SS, 850 MHz (`func`) | slack >= 0 | -6.2 ps, 3 endpoints (TNS -0.010 ns) | +3.6 ps (0 endpoints) | -9.2 ps, 17 endpoints (TNS -0.06 ns) | +3.8 ps (0 endpoints) | signoff slack |
| Setup at TT, FF (`func`) | slack >= 0 | +54.3, +84.6 ps | +66.7, +92.7 ps | +66.9, +100.1 ps | +75.1, +108.0 ps | signoff slack |
| Operand outputs, setup at SS | slack >= 0 | +37.1 ps | +42.6 ps | +23.1 ps | +35.1 ps | signoff slack |
| Hold at SS, TT, FF (`func`) | slack >= 0 | +12.9, +7.0, +1.0 ps | +9.6, +5.7, +5.5 ps | +16.6, +7.2, +1.6 ps | +11.5, +10.9, +5.1 ps | signoff slack |
| Setup and hold in `shift` | slack >= 0 | setup +415.4 ps, hold as `func` | setup +453.5 ps, hold as `func` | setup +432.4 ps, hold +8.8, +7.2, +1.5 ps | setup +433.9 ps, hold as `func` | signoff slack |
| Operand read margin at SS | >= 40 ps | +37.1 ps | +42.6 ps | +23.1 ps | +35.1 ps | `make targets` |
| Register-file clock leaves against the base | <= +25 ps | (360.4 ps mean) | +14.9 ps (375.3 ps against run 62's base, 360.4 ps) | (run 25: 376.7 ps mean; run 28: 361.8 ps; run 37: 361.6 ps) | +14.0 ps (379.6 ps, against run 44's base, 365.6 ps) | `make targets VARIANT=final` |
| Port-register clocks from the mean | 5% of the period (58.8 ps) | 50.2, 36.6, 30.7 ps at SS, TT, FF | 36.1, 31.3, 33.3 ps | 46.1, 52.1, 58.2 ps at SS, TT, FF | 48.3, 40.9, 40.3 ps | signoff clocks |
| Clock-pin slew at TT | <= 60 ps | 48.9 ps | 42.1 ps | 46.8 ps | 35.2 ps | signoff clocks |
| Signal slew | Liberty's (320 ps) | pass, worst 318.0 ps at SS | pass, worst 307.3 ps at SS | pass, worst 290.4 ps at FF | pass | signoff electrical |
| Capacitance | Liberty's | pass | pass | pass | pass | signoff electrical |
| Static IR drop, VDD and VSS | <= 3% | 2.06%, 1.94% | 2.19%, 1.95% | 1.89%, 1.94% | 1.94%, 1.95% | signoff ir |
| Routing on M2 to M7 | no violation | 0; 848.4 mm | 0; 917.2 mm | 0; 834.3 mm | 0 | signoff routing |
| DRC, LVS | clean | both pass | both pass | both pass | both pass | signoff drc, lvs |
| Pins, pin order, outline, M8 and M9 against the base | identical | reference | identical (against run 62) | reference | identical | signoff frozen, `make pin_order` |
| Macros and grid against the base | identical | reference | identical (run 56, the same floorplan) | reference | identical | `make frozen_floorplan` |
| Netlist checks (equiv, rtl, structure, crossings, gatesim) | pass | all pass | all pass | all pass | all pass | signoff |
| Power on the workload at TT | reported | 77.0 mW | 79.0 mW | 77.1 mW | 78.8 mW | signoff power |
| Die area | <= 25,683 um2 | 25,683 um2 | 25,683 um2 | 25,683 um2 | 25,683 um2 | signoff goals |
| Retirements per cycle, first restore, walk | 3.9, 5, 5 cycles | 4.0, 5, 5 | 4.0, 5, 5 | 4.0, 5, 5 | 4.0, 5, 5 | signoff goals, bench of this commit (walk: a fault at the head of a full window, off a row boundary, E53) |
| SLVT share | <= 32% of cells | 28.5% | 28.2% | 27.2% | 28.8% | `make targets` |
| Starting utilization | <= 48% | 44.1% | 47.2% | 44.1% | 47.0% | `make utilization` |
| Placed utilization, cells | reported | 50.9%, 64,927 | 54.6%, 70,957 | 51.5%, 66,985 | 54.2%, 69,991 | signoff placement |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Scan | 8 chains | passes (7 x 1,009 core flops, 280 ring flops) | passes (7 x 1,087, 350 ring flops) | passes (7 x 1,009 core flops, 280 ring flops) | passes in run 49 (7 x 1,087, 350 ring flops); not run on run 52 | `scripts/check_scan_shift.sh` |
| Resets after a scan test | `machine_check` low, error log at 0 | not applicable | pass, the cut-reset copy fails | not applicable | pass in run 49, the cut-reset copy fails; not run on run 52 | `scripts/check_scan_shift.sh --after-reset` |
| Four-state reset | no unknown control output | pass | pass | pass | pass (run 49; not run on run 52) | `scripts/check_four_state.sh` |
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN` (setup open) | `SIGNOFF PASS` | `SIGNOFF OPEN` | `SIGNOFF PASS` | signoff |

The final revision's figures against the base's, row by row, are in its
closure record, written by `make revisions` from runs 35 and 37; that record
has not been written again for the builds of this RTL.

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
run 62 for the base and run 66 for the final revision, both of the RTL of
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
| `make cts`, `make grt`, `make route` | The clock tree (own set-up and taps, `flow/clock_tree.tcl`, `flow/cts.tcl`), global routing (the 10% most critical nets first and with resistance-aware layer costs, `flow/config.mk`) with a repair of slew, setup and hold over the global routes (`flow/grt_repair.tcl`), then one more setup and hold repair whose legaliser moves only the cells that it adds or resizes (`flow/grt_locked_repair.tcl`, which keeps the stage's result as `5_1_grt_stage.odb`), and detailed routing, each from the saved database of the one before. |
| `make eco`, `make final` | The ECO stage on the routed database, each step over parasitics extracted in a session of their own by `flow/eco_extract.tcl`: the router's check of the routed original, tile by tile, listing the nets of end-of-line spacing markers between nets (`flow/eco_route_check.tcl`); a delay buffer on the clock pin of each register that ends a setup miss, where its clock stays within 30 ps of the mean, the paths it starts keep 40 ps and its data pin's hold the flow's margin, the buffers kept only if the worst setup slack and the TNS both read better with them than without them (`flow/eco_skew.tcl`); where `ECO_LAUNCH_SIZING=1` is given (neither revision sets it: its run 63, at commit fab4d6e, broke the clock-pin slew limit), the registers that launch operand reads under 45 ps one size up (SDFHx1 to SDFHx2), register by register, each kept only where its output gains and setup, TNS, hold and the operand slack read no worse, their nets and clock leaves routed again with the others (`flow/eco_size.tcl`); in the final revision (`ECO_OPERAND_SIZING` in `flow/config.mk`), the logic cells on operand reads under 50 ps, from the port back, each at up to three larger drives of its family and flavour, the best kept only where its output gains and setup, TNS, hold and the operand slack read no worse, with no register or clock cell changed (`flow/eco_size.tcl`), their nets routed again with the others; a repair of slew and capacitance (10% margins) and, where an endpoint misses hold, of hold to the flow's 10 ps margin (`flow/eco_slew.tcl`, clock cells and nets held), with a new route of only the nets it changed and the listed ones (where that route stops on pins without an access point, DRT-1231, the session lists their nets and runs again with them, up to three attempts), then threshold-voltage swaps by `flow/eco_vt.tcl`, which change no wire: SLVT buffers on the clock branches of registers later than the mean by over 35 ps (below the clock gate, or the leaf and the two levels above it where there is no gate), swaps for setup and for the operand outputs, a clock buffer a flavour slower above a register that still misses setup (useful skew), then each register gate's tree and the clocks of the registers that launch operand reads a flavour faster, trial by trial, each kept only where setup, TNS, hold, the operand slack and the skew limit hold with the port budgets read again (in the base only while a gate's storage reads under the operand target, `ECO_EARLY_STORAGE` in `flow/config.mk`), and last, for each endpoint under 3 ps of hold at FF, the cells of its data path a flavour slower and its capture clock a flavour faster, trial by trial under the same terms (`flow/eco_hold.tcl`). Then fill, GDS and the final reports. |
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

The base is not signed off. The final revision signs off (run 66), but not
from one `make signoff VARIANT=final` of a clean checkout, and
`signoff run --release` has not been run on it.

- Base (run 62, `runs/62_base_hold_mend.rst`): setup at SS misses by 6.2 ps
  on 3 endpoints (TNS -0.010 ns), open in `signoff/pending`. The worst path
  runs from `writeback_valid[0]` through the write decode to register word
  25's data pin, every cell on it SLVT. Word 25's storage clock is already
  the latest of the port registers (50.2 ps after their mean at SS, limit
  58.8 ps). The RTL before commit 9c3b16f reached -9.2 ps (run 37).
- Base: the operand read margin misses 40 ps, +37.1 ps (run 62); the RTL
  before commit 9c3b16f reached +23.1 ps (run 37). The base's build of record
  was made without the ECO stage's operand logic sizing
  (`ECO_OPERAND_SIZING` in `flow/config.mk`), which took the final revision
  from +22.8 ps (run 59) to +42.6 ps (run 66). Sizing the launching registers
  up instead (`ECO_LAUNCH_SIZING`, run 63 at commit fab4d6e) read +30.5 ps in
  the final revision, but the new route of one clock leaf broke the
  clock-pin slew limit at TT (77.05 ps); it is off in both revisions.
- Neither build is one `make signoff` of a clean checkout. The base's ECO
  stage ran on run 61's route and the final revision's on run 54's, each in
  its own clone; a new route of the changed nets takes one to one and three
  quarter hours and up to 39 GB.
