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

The picture is the routed database of run 10 (SRAM columns on the west,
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

Run 09 is one `make signoff` from a clean checkout (commit 5a6e313): the flow
to GDS and the hand-off views, `signoff run signoff/history_unit.toml` with
every check in both modes (`func`, `shift`) at SS, TT and FF, and the
project's own checks. Run 10 then took run 09's routed database through the
ECO stage (`make eco`, which the flow has run since; commit 64518f4) and
signed off again at commit 19eeb96. Both verdicts are `SIGNOFF FAIL`; every
miss of run 10 stands in `signoff/pending` with its figure, and short
excerpts of run 10 are in `doc/signoff/`. The design is one flat level, so
there is no timing across levels to add: signoff times the whole block flat,
with the SRAMs by their Liberty. Runs 11 and 14, the next two `make signoff`
runs, ended before sign-off (see the open items), so run 10's figures are the
latest.

| Target | Limit | Run 09 | Run 10 (ECO) | Source |
|---|---|---|---|---|
| Setup at SS, 850 MHz (`func`) | slack >= 0 | -509.6 ps, 1,467 endpoints | -46.2 ps, 203 endpoints | signoff slack |
| Setup at TT, FF (`func`) | slack >= 0 | -372.3, -290.2 ps | -5.6 ps, +6.0 ps | signoff slack |
| Hold at SS, TT, FF (`func`) | slack >= 0 | -10.7, -21.3, -25.3 ps | +13.2, -0.7, -8.0 ps | signoff slack |
| Setup and hold in `shift` | slack >= 0 | setup -4.37 ns, hold -55.4 ps | setup +380 ps, hold -51.6 ps (scan inputs) | signoff slack |
| Operand read margin at SS | >= 40 ps | -89.4 ps | +19.2 ps | `scripts/check_targets.tcl` |
| Port-register clocks from the mean | 5% of the period (58.8 ps) | 58.7 ps | 56.2 ps | signoff clocks |
| Clock-pin slew at TT | <= 60 ps | 130.9 ps at one register | 128.8 ps at the same register | signoff clocks |
| Signal slew | Liberty's (320 ps) | 348 pins over at SS, worst 1.48 ns | 90 pins over, worst 579 ps | signoff electrical |
| Static IR drop | <= 3% per rail | not measured (netlist unreadable) | VDD 3.05%, VSS 4.64% | signoff ir |
| Routing on M2 to M7 | no violation | 0; 840.8 mm | 38,505 markers (ECO wrote its database after extraction) | signoff routing |
| DRC, LVS | clean | both pass | 22,621 DRC markers; 7 wires missing from the GDS | signoff drc, lvs |
| Netlist checks (equiv, rtl, structure, crossings, gatesim) | pass | stopped on net names | all pass | signoff |
| Power on the workload at TT | reported | not measured | 112.5 mW (92.5 mW SRAMs) | signoff power |
| Retirements per cycle, sustained | >= 3.9 | 4.0 (8,000 in 2,000 cycles) | 4.0 | signoff goals |
| First restore after a flush | <= 5 cycles | 5 | 5 | signoff goals |
| Full walk beyond depth/4 | <= 5 cycles | 4 (52 cycles, depth 192) | 4 | signoff goals |
| SLVT share | <= 32% of cells | 26.7% | 27.4% | `scripts/check_targets.tcl` |
| Starting utilization | 44% | outline fixed at 44%; 50.2% placed | 50.6% | signoff placement |
| Cells | about 50,000 | 49,622 logic cells (59,439 synthesized) | same netlist | signoff size |
| Line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Scan | 8 chains, no mixed clocks | 7 x 1,009 core flops, 280 ring flops; netlist did not compile | shift simulation passes through all 8 chains | `scripts/check_scan_shift.sh` |
| Four-state reset | no unknown control output | pass | pass | `scripts/check_four_state.sh` |
| Hold buffers | as few as the SRAM hold allows | 2,194 (6,306 in run 07) | 2,720 | `scripts/check_targets.tcl` |
| Final revision (parity) | <= 48% starting utilization | not built | not built | |

## Build and test

The project needs the installed tools of this machine: the `signoff` command
(the sign-off of every check below), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD,
KLayout, Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff`, the flow through placement, the floorplan and scan check with its bad-input test, the four-state reset check, the scan shift simulation and `signoff --early` on the placed database. `.ci/run` installs what it needs and calls it. |
| `make place` | Synthesis, floorplan with scan insertion, placement (`build/flow`). |
| `make cts`, `make grt`, `make route` | The clock tree (own set-up and taps, `flow/clock_tree.tcl`, `flow/cts.tcl`), global and detailed routing, each from the saved database of the one before. |
| `make eco`, `make final` | The ECO stage on the routed database (`flow/eco.tcl`), then fill, GDS and the final reports. |
| `make views` | GDS, LEF, Liberty (slow and fast, each written in a session of its own corner), netlist, SPEF and SDC. |
| `make signoff` | Every stage from a clean checkout, then `signoff run signoff/history_unit.toml` with every check, the project's own checks of what the command does not measure (four-state reset, scan shift, and `make targets` for the SLVT share, utilization, operand margin, clock insertion and port-register skew, with its bad-input test), the excerpts in `doc/signoff/` and the layout picture. |

`build/` is a working folder and is never committed.

## Documents

- `doc/spec.rst`, the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`, the ports, ring registers, core rules and the outcome
  of every request that can meet another.
- `doc/integration.rst`, what the chip must provide.
- `doc/design_review.rst`, the review findings and the test or run that
  covers each.
- `doc/signoff/`, excerpts of the last sign-off run, written by
  `scripts/report_excerpts.py`.
- `runs/`, the table of runs and a record of each run that decided something.

## Open items

The design is not signed off.

- Run 10's route is dirty: the ECO stage wrote its database after
  `extract_parasitics`, which drops the router's patches (signoff's own note),
  and routed without the routing stage's pin access, derating and clock
  layers. Both are fixed in `flow/eco.tcl`; neither fix has been through a
  whole run. Run 09's route, without the ECO, was clean.
- No `make signoff` has finished since run 10. Run 11 was ended by a machine
  stop in its ECO stage, and run 14 was stopped in its ECO stage, five hours and forty
  minutes after it began. On this machine one detailed route of the block took 3 h
  42 min at 12 threads (run 14; run 09 took 85 minutes at 8 threads), and run 11's ECO stage routed the whole design a
  second time. The ECO stage now routes again only the nets that its repair changes
  (commit 3b6fb7e); that has not been through a whole run. See
  `runs/14_clean_signoff.rst`.
- Setup misses by 46 ps at SS (operand select registers, walk stage gate
  enable) and hold by up to 8 ps at FF after one ECO pass; the scan inputs
  miss hold by 52 ps in shift mode. A second repair pass over the new route
  is the next step.
- The operand read margin is +19.2 ps against 40 ps.
- One leaf of the walk registers' gated tree spans 87 um and misses the clock
  slew limit (128.8 ps at TT); the ECO's split of such leaves did not find it.
- IR drop misses at the north-western metadata SRAMs (VDD 3.05%, VSS 4.64%)
  with the planned bump columns.
- The register-file clock gates lie 17 to 38 um from the drivers of their
  enables (run 08), not beside them as the plan has it; two delay stages ahead
  of each gate give the enables their setup instead. Global placement puts
  them beside their drivers, and the tree builder then moves each to the
  middle of its registers. Fixed in place before the tree (run 13), they put
  the whole tree 116 ps later and cost 290 more hold buffers, so they stay
  where the tree builder puts them.
- The M8 and M9 straps (1.6 um at 0.8 um spacing) break the technology LEF's
  1.0 um spacing for wide wires (review finding U1). The kit's DRC deck
  passed them in run 09. Straps of 1.6 um every 5.2 um would meet it, a grid
  change that must come before the final revision.
- signoff's IR and power checks count each SRAM at its Liberty power (4.7 mW
  on the workload) plus the 3 mW that the locked limits add to every SRAM,
  7.7 mW in all, where the specification counts 3 mW (Power grid). The IR
  drop is therefore judged at more than twice the SRAM current that the
  specification budgets.
- `runs/signoff.csv` holds run 10's figures, so the record check compares
  the next run with a failing one.
- The final revision (register parity) has not been started.
