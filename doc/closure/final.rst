Final revision closure
======================

The final revision adds byte parity to every register, checks on the four
operand reads and on every writeback's saved value, the error log in the ring
and ``machine_check`` (specification, Final revision). It is built from the
base's sources with ``eco/final/parity.patch`` and ``eco/final/bench.patch``
in the base's outline, with identical pins, macro placement and power grid.
Its routed database is run 29's: placement and global routing by the flow of
commit 474bfc9 (run 27), then the detailed route of commit ab0ce5b, whose
flow is the same up to the ECO stage. Run 35 took that routed database
through the ECO stage, views and sign-off of commit 022557e. Run 20
(placed at commit 167fbaf, signed off at commit 83df52b) is its earlier
build. Since commit 573b8fd the patch gives the parity slices clock gates of
their own, which run 38 took to global routing only. In run 35 the final revision is **not signed off**: setup at SS, two operand
outputs and the clock-pin slew at TT miss, and the register-file clock leaves
are later than the specification allows. Run 52, a later build with its own
clock gates for the parity slices, reads ``SIGNOFF PASS``
(``runs/50_fitted_rc_final_route.rst``); this record has not been written
again for it. Runs 35 and 52 are of the RTL before commit 9c3b16f, which
changed the retire and walk control. The final revision of the RTL of
commit 9c3b16f, run 66 (run 54's route, ``runs/54_final_locked_grt_repair.rst``,
through the ECO stage of commit 95b2661 with the logic cells on the worst
operand reads sized up, ``runs/66_final_operand_logic_sizing.rst``), reads
``SIGNOFF PASS`` with 28 checks. Setup at SS is +3.6 ps, the port-register
skew is 36.1, 31.3 and 33.3 ps, and hold is +9.6, +5.7 and +5.5 ps.
``make targets`` reads an operand read margin of +42.6 ps (limit 40 ps) and
register-file clock leaves of 375.3 ps, 14.9 ps after the mean of run 62, the
base's build of record (limit +25 ps). The four-state, scan-shift and
scan-reset checks pass on run 66, and its ``[frozen]`` check finds no change
of pins or pin order against run 62; the floorplan comparison passes on run
56, whose floorplan is the same. The sections below describe run 35.

The final revision against the base
-----------------------------------

The base's figures are run 37's (signoff at commit 7b54a59) and the final
revision's run 35's (signoff at commit 022557e), with ``make targets`` and
``make utilization`` of the same builds. The
table is written by ``make revisions`` (``scripts/compare_revisions.py``).

.. include:: final_against_base.rst

What was closed
---------------

The final revision passes every function check of signoff: the bench with its
parity runs (16 of 16 items), line and branch coverage of 100%, and every
mutant caught (30 of 30, 20 of 20). Equivalence, the netlist structure, the
clock-domain crossings with the new error-report handshake, gate-level
simulation, routing, DRC, LVS, IR, the signal slew and capacitance limits and
the port-register skew pass.
The frozen check finds the pins, pin order, outline and the M8, V8 and M9
shapes identical to the base's final database, the project's own comparisons
find the macros, grid and pin order identical, and the starting utilization
is 47.2% against 48%. The scan chains shift, the four-state check finds
``machine_check`` known and low once both resets have been applied, and the
scan reset check (design review V4) finds ``machine_check`` low and the error
registers at 0 after every scan fill and reset.

What is open
------------

- Setup misses by 51.9 ps at SS on 972 endpoints (TNS -13.39 ns), from the
  writeback inputs to the register file; TT and FF pass. The repair over the
  global routes left -51.9 ps (run 27) and the ECO's swaps -49.3 ps over the
  flow's extraction, with the SLVT share at 30.5% and no cell left to swap on
  the 1,124 paths under the stage's margin (run 35; run 29, with two tree
  levels for late registers without a gate: -53.4 ps at sign-off, 31.0%;
  run 20: -55.6 ps on 936 endpoints). No pin was over the slew limit, so the
  ECO's slew repair changed nothing.
- Three operand outputs miss setup by up to 10.8 ps at SS, and the operand read
  margin is -10.8 ps against 40 ps (run 29: -9.3 ps; run 20: -4.1 ps).
- The clock-pin slew at TT is 83.2 ps against 60 ps on 111 of 7,959 clock
  pins (run 20: 99.5 ps on 98). The base passes at 46.8 ps with the same tree
  script. Run 27 (the flow of commit
  474bfc9 to global routing) found the cause in placement: the final
  revision's register-file flops spread 54.3 um wide per register against the
  base's 34.3 um, some as far west as x = 32 um beside their write
  multiplexers, so the tree builder's leaves, balanced by count, span up to
  97 um (base 65 um) and the storage clocks reach 86 ps of slew at SS at the
  tree stage (base 34 ps). A split of the long leaves and three placement
  regions for the register file were tried; the region that holds the file's
  logic too cured the clocks at the tree stage (36 ps, setup -3.6 ps) but
  left global routing overflowing after 140 extra iterations. Run 34 tried
  the two regions left: the flops and write multiplexers alone (setup at
  placement -352 ps before repair, wire length +23%) and the whole logic at
  38% density (the storage clocks 40 ps after the base's at the tree stage,
  global routing again unconverged), so none is in the flow.
- Hold passes by 3.2 ps at FF (run 29: 3.7 ps; run 20: 0.05 ps), which leaves little margin
  for the chip's clock.
- The register-file clock leaves arrive 46.7 ps later than the base's at SS
  (408.5 against run 28's 361.8 ps), against the 25 ps that the specification
  allows (design review V13; run 20 against run 25: 32.1 ps). The base's
  leaves came 14.9 ps earlier between runs 25 and 28 (another route, and the
  ECO stage of commit 1a5ac94), and the final's did not move. Each
  gate drives 72 flops where the base's drives 64. At the tree stage of run 27
  the difference is 61 ps: about 50 ps above the gates, where the final's tree
  passes one balance buffer level more, and the rest in the long leaves.
  The specification's fallback, separate parity clock gates, is in the patch
  since commit 573b8fd. At the tree stage of run 38 it brought the leaves to
  18.6 ps after the base's and the storage-clock slew to the base's, and
  setup after the repair at global routing to -41.4 ps (TNS -0.51 ns). That
  revision has not been routed, so the figures of this record are still
  run 35's, with one gate for data and parity.
- Run 35 is run 29's route, from run 27's global routes, not one
  ``make signoff VARIANT=final`` of a clean checkout.
- The closure of the final revision starts from the base's open items:
  neither revision is signed off.
