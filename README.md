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

![Routed history unit](doc/layout.png)

The picture is the final database of run 17 (SRAM columns on the west,
register file along the east edge, control between them).

## RTL freeze

The RTL is frozen at commit a9fdea3. The flow's synthesis of it has 59,439
standard cells and the 12 SRAMs, 10,672 um2 by Yosys's count (2,750 um2 of it
SRAMs); signoff's size check counts 49,622 logic cells, buffers and ties
aside. At 44% starting utilization with an aspect of 1.6 and a 2 um margin
the floorplan gave a die of 127.448 x 201.517 um and a core from
(2.052, 2.16) to (125.442, 199.26) um (123.39 x 197.10 um). The flow now takes
that outline as a number (`DIE_AREA`, `CORE_AREA` in `flow/config.mk`), and
an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Run 17 is one `make signoff NUM_CORES=14` from a clean checkout of commit
da6d8c8, with an empty work folder: synthesis, floorplan, placement, the
tree, global and detailed routing (0 violations), the threshold-voltage ECO
stage (`flow/eco_vt.tcl`, which changes no wire), fill, GDS, the views,
`signoff run signoff/history_unit.toml` with every check in both modes
(`func`, `shift`) at SS, TT and FF, and the project's own checks, in 5 h 47 min
on this machine (`runs/17_clean_signoff.rst`). Its figures equal run 16's to
the digit (run 16 took run 14's routed database through the same stages), so
the table's column for runs 16 and 17 holds both. The verdict is
`SIGNOFF OPEN` (open: slack, electrical), not `SIGNOFF PASS`: every miss of runs 16 and 17 stands in `signoff/pending` with its
figure, and short excerpts of run 17 are in `doc/signoff/`. The design is one
flat level, so there is no timing across levels to add: signoff times the
whole block flat, with the SRAMs by their Liberty.

| Target | Limit | Run 10 (earlier ECO) | Run 15 (no ECO) | Runs 16, 17 (VT ECO) | Source |
|---|---|---|---|---|---|
| Setup at SS, 850 MHz (`func`) | slack >= 0 | -46.2 ps, 203 endpoints | -231.1 ps, 1,206 endpoints | -226.0 ps, 581 endpoints | signoff slack |
| Setup at TT, FF (`func`) | slack >= 0 | -5.6 ps, +6.0 ps | -86.3, -10.2 ps | -83.0, -8.4 ps | signoff slack |
| Operand outputs, setup at SS | slack >= 0 | not recorded | -78.2 ps, 58 of 343 | -78.2 ps, 56 of 343 | signoff slack |
| Hold at SS, TT, FF (`func`) | slack >= 0 | +13.2, -0.7, -8.0 ps | -9.5, -14.7, -19.5 ps | -14.3, -17.7, -21.1 ps | signoff slack |
| Setup and hold in `shift` | slack >= 0 | setup +380 ps, hold -51.6 ps (scan inputs) | setup +411.8 ps, hold as `func` | setup +411.2 ps, hold as `func` | signoff slack |
| Operand read margin at SS | >= 40 ps | +19.2 ps | -78.2 ps | -78.2 ps | `scripts/check_targets.tcl` |
| Port-register clocks from the mean | 5% of the period (58.8 ps) | 56.2 ps | 51.2 ps | 51.2 ps | signoff clocks |
| Clock-pin slew at TT | <= 60 ps | 128.8 ps at one register | 37.5 ps | 37.5 ps | signoff clocks |
| Signal slew | Liberty's (320 ps) | 90 pins over, worst 579 ps | 274 pins over at SS, worst 687 ps | 275 pins over at SS, worst 687 ps | signoff electrical |
| Output capacitance | Liberty's | pass | 1 pin, 47.08 fF against 46.08 at FF | the same | signoff electrical |
| Static IR drop | <= 3% per rail | VDD 3.05%, VSS 4.64% | VDD 2.34%, VSS 2.83% | VDD 2.34%, VSS 2.83% | signoff ir |
| Routing on M2 to M7 | no violation | 38,505 markers | 0; 837.9 mm | 0; 837.9 mm | signoff routing |
| DRC, LVS | clean | 22,621 DRC markers; 7 wires missing from the GDS | both pass | both pass | signoff drc, lvs |
| Netlist checks (equiv, rtl, structure, crossings, gatesim) | pass | all pass | all pass | all pass | signoff |
| Power on the workload at TT | reported | 112.5 mW (92.5 mW SRAMs) | 112.4 mW | 112.4 mW (92.5 mW SRAMs) | signoff power |
| Retirements per cycle, sustained | >= 3.9 | 4.0 (8,000 in 2,000 cycles) | 4.0 | 4.0 | signoff goals |
| First restore after a flush | <= 5 cycles | 5 | 5 | 5 | signoff goals |
| Full walk beyond depth/4 | <= 5 cycles | 4 (52 cycles, depth 192) | 4 | 4 | signoff goals |
| SLVT share | <= 32% of cells | 27.4% | 26.5% | 29.9% | `scripts/check_targets.tcl` |
| Starting utilization | 44% | 50.6% placed | 50.3% | 50.3% | signoff placement, `scripts/check_targets.tcl` |
| Cells | about 50,000 | 49,622 logic cells (59,439 synthesized) | same netlist | same netlist | signoff size |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Scan | 8 chains, no mixed clocks | shift simulation passes through all 8 chains | passes | passes (7 x 1,009 core flops, 280 ring flops) | `scripts/check_scan_shift.sh` |
| Four-state reset | no unknown control output | pass | pass | pass | `scripts/check_four_state.sh` |
| Hold buffers | as few as the SRAM hold allows | 2,720 | 2,443 | 2,443 | `scripts/check_targets.tcl` |
| Final revision (parity) | <= 48% starting utilization | not built | not built | not built | |

Run 10's figures are from run 09's route with the ECO stage of that time
(buffers over global-routing estimates, all nets routed again), whose route
broke routing, DRC and LVS. Runs 15 and 16 have the clock tree of run 14
(insertion 324.2 to 414.5 ps, mean 358.5 ps at SS over 7,063 register clock
pins; port-register skew of `clk` 85.8 ps, 47.6 ps from the mean at most).

## Build and test

The project needs the installed tools of this machine: the `signoff` command
(the sign-off of every check below), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD,
KLayout, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff`, the flow through placement, the floorplan and scan check, the pin-order comparison and the starting utilization, each with its bad-input test, the four-state reset check, the scan shift simulation and `signoff --early` on the placed database. `.ci/run` installs what it needs and calls it. |
| `make place` | Synthesis, floorplan with scan insertion, placement (`build/flow`). |
| `make cts`, `make grt`, `make route` | The clock tree (own set-up and taps, `flow/clock_tree.tcl`, `flow/cts.tcl`), global routing with a repair of slew, setup and hold over the global routes (`flow/grt_repair.tcl`), and detailed routing, each from the saved database of the one before. |
| `make eco`, `make final` | The ECO stage on the routed database (parasitics extracted in a session of their own by `flow/eco_extract.tcl`, then threshold-voltage swaps for setup by `flow/eco_vt.tcl`, which change no wire), then fill, GDS and the final reports. |
| `make views` | GDS, LEF, Liberty (slow and fast, each written in a session of its own corner), netlist, SPEF, and the SDC of each mode (`func`, `shift`) with its budgets resolved on the final tree (`scripts/write_mode_sdc.tcl`), in `build/views`. |
| `make utilization` | Starting utilization of the synthesized netlist, cells and macros over the core area (`scripts/starting_utilization.py`), at most 48%; `make utilization_bad_input` adds ten macros to a copy and expects it to fail. |
| `make pin_order` | Writes each placed pin's edge, order, layer, position and shape (`scripts/pin_order.py`) and compares them with `doc/pin_order.csv`, which `make pin_order_file` writes from the placed database. `make pin_order_bad_input` moves one pin and expects the comparison to fail. |
| `make signoff` | Every stage from a clean checkout, then `signoff run signoff/history_unit.toml` with every check, the project's own checks of what the command does not measure (four-state reset, scan shift, and `make targets` for the SLVT share, utilization, operand margin, clock insertion and port-register skew, with its bad-input test), the excerpts in `doc/signoff/` and the layout picture. |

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
- `runs/`, the table of runs and a record of each run that decided something.

## Open items

The design is not signed off.

- Commit of `runs/18_global_route_repair.rst` and later: the global-routing
  stage repairs slew, setup and hold over the global routes
  (`flow/grt_repair.tcl`). On run 14's tree it took setup from -228.0 to
  -13.4 ps and hold from -17.6 to +6.6 ps over global-routing estimates
  (run 18), in 31 minutes. It has not been detailed-routed or signed off;
  the table's figures are from the flow without it (runs 16 and 17).
- Setup misses by 226 ps at SS (runs 16 and 17) on the register file's write-enable
  decode from `writeback_valid`: the miss appears at global routing (-228.0 ps
  in run 11, against +0.1 ps after the tree's repair over placement
  estimates), where the global router detours the decode nets, and the flow's
  last buffering repair ran before that in runs 16 and 17. The repair at
  global routing (run 18) addresses it; its signed-off figure is open.
- The operand outputs miss setup by 78.2 ps at SS, and the operand read margin
  is -78.2 ps against +40 ps.
- Hold misses by up to 21.1 ps at FF on the `writeback_result` inputs to the
  register file (85 endpoints), in both modes. The ECO stage does not repair
  hold: a pass that slowed cells by one threshold flavour stopped OpenSTA with
  an assertion (`sta::Path::prevArc`) after the setup swaps.
- 275 pins miss the 320 ps slew limit at SS (worst 687 ps), and one register
  output drives 47.08 fF against 46.08 fF at FF; `repair_design` has run over
  placement estimates only.
- The register-file clock gates lie 17 to 38 um from the drivers of their
  enables (run 08), not beside them as the plan has it; two delay stages ahead
  of each gate give the enables their setup instead. Global placement puts
  them beside their drivers, and the tree builder then moves each to the
  middle of its registers. Fixed in place before the tree (run 13), they put
  the whole tree 116 ps later and cost 290 more hold buffers, so they stay
  where the tree builder puts them.
- The M8 and M9 straps are now 1.6 um every 5.2 um, which meets the technology
  LEF's 1.0 um spacing for wires of that width (review finding U1); runs up to
  18 had them 0.8 um apart. The new grid goes through IR from run 19 on.
- signoff's IR and power checks count each SRAM at its Liberty power on the
  workload (4.7 mW in run 16) with nothing added, which is above the
  specification's 3 mW (Power grid), so the drop is judged on the safe side.
  Runs up to 18 counted a further 3 mW on every SRAM.
- `runs/signoff.csv` holds run 16's figures (`signoff run --record`). Against
  run 10's record, which it replaced, setup is worse (-226.0 against -46.2 ps)
  and hold better (-21.1 against -51.6 ps): run 10 had the buffering ECO.
- The final revision (register parity) has not been started.
