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

![Placed history unit](doc/layout.png)

The picture is the placed database of run 04 (SRAM columns on the west,
register file along the east edge, control between them).

## Targets and results

Figures come from the runs in `runs/` and from `signoff run --only
lock,design,bench,coverage,mutants` at the commit named. Timing figures are
from placement (ideal clocks) and from the clock tree (propagated, placement
parasitics); no routed database exists yet, so the design is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 850 MHz (`func`) | slack >= 0 | +5.0 ps at placement, -11.2 ps after the tree | run 07 |
| Operand read margin at SS | >= 40 ps | +45.3 ps at placement, +16.8 ps after the tree | run 07 |
| Hold at SS and FF | slack >= 0 | met after the tree's repair at SS (6,306 hold buffers), +9.3 ps at FF | runs 05, 07 |
| Retirements per cycle, sustained | >= 3.9 | 4.0 (8,000 in 2,000 cycles) | bench `test=workload`, 39dc9dc |
| First restore after a flush | <= 5 cycles | 5 | bench `test=walk`, 39dc9dc |
| Full walk beyond depth/4 | <= 5 cycles | 4 (52 cycles, depth 192) | bench `test=walk`, 39dc9dc |
| SLVT share | <= 32% of cells | 27.0% | run 04 |
| Starting utilization | 44% | core sized at 44% of the synthesized area, 47.7% placed | run 04 |
| Cells | about 50,000 | 49,622 logic cells of 59,439 in the flow's synthesis (signoff size check, buffers and ties aside) | a9fdea3 |
| Line and branch coverage | >= 90% | 100%, 100% | 39dc9dc |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 39dc9dc |
| Scan | 8 chains, no mixed clocks | 7 x 1,009 core flops, 280 ring flops, shift simulation passes | run 03 |
| Static IR drop | <= 3% per rail | not run | |
| Signal layers | M1 to M7 | M2 to M7 set in the flow; not routed yet | |
| Final revision (parity) | <= 48% starting utilization | not built | |

## Build and test

The project needs the installed tools of this machine: the `signoff` command
(the sign-off of every check below), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD,
Verilator and Icarus Verilog.

| Command | What it does |
|---|---|
| `make ci` | The test command. Bench, coverage and mutants through `signoff`, the flow through placement, the floorplan and scan check with its bad-input test, the four-state reset check, the scan shift simulation and `signoff --early` on the placed database. `.ci/run` installs what it needs and calls it. |
| `make place` | Synthesis, floorplan with scan insertion, placement (`build/flow`). |
| `make cts`, `make route`, `make final` | The later stages, each from the saved database of the one before. |
| `make views` | GDS, LEF, Liberty (slow and fast, each written in a session of its own corner), netlist, SPEF and SDC. |
| `make signoff` | Every stage from a clean checkout, then `signoff run signoff/history_unit.toml` with every check, and the project's own checks of what the command does not measure (four-state reset, scan shift, and `make targets` for the SLVT share, utilization, operand margin, clock insertion and port-register skew). |

`build/` is a working folder and is never committed.

## Documents

- `doc/spec.rst`, the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`, the ports, ring registers, core rules and the outcome
  of every request that can meet another.
- `doc/design_review.rst`, the review findings and the test or run that
  covers each.
- `runs/`, the table of runs and a record of each run that decided something.

## Open items

The design is not signed off. No routed database has passed a whole
`signoff run` yet, and the RTL is not frozen.

- The operand read margin is +45 ps at placement but +16.8 ps after the
  clock tree (run 07, `scripts/check_targets.tcl`), against the 40 ps that
  the final revision's read checks need. It stands in `signoff/pending`.
- After the tree the registers on port paths spread up to 71 ps from the
  mean clock arrival (run 07), more than signoff's clocks check allows on
  ASAP7, and setup misses by 11.2 ps on 18 endpoints. The gated branches of
  the 32 register clock gates are balanced only coarsely by the tree builder.
- The tree's hold repair still inserts about 6,300 buffers (runs 05 and 07),
  mostly on functional input paths. The early SRAM clock tap of the plan was
  tried and not adopted (run 05).
- The first routing attempt (run 06) ended global routing without overflow,
  but detailed routing was still at 13,778 violations after three iterations
  when the work stopped, so there is no routed database, GDS or hand-off view
  yet.
- On the run 04 tree database signoff's structure, crossings, equiv, rtl and
  gatesim checks pass. Timing, layout, IR drop, DRC and LVS have not been run
  on a routed database.
- The final revision (register parity) has not been started.
