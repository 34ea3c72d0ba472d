Run 19: whole ``make signoff`` with the repair over the global routes
=====================================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit d9811bd, with an empty
work folder: the flow of run 17 with the repair over the global routes
(``flow/grt_repair.tcl``, run 18), the M8 and M9 grid of 1.6 um straps every
5.2 um (review finding U1) and the renewed locked limits. The bump feed points
for the new strap pitch (commit 9497eeb, ``signoff/history_unit.toml`` only)
were pulled into the clone before its sign-off step; the flow reads no file
that commit changed. The run took 3 h 34 min (15:06 to 18:40) on this
machine, with two global-routing trials beside it for most of that time, and
make ended with status 2: sign-off failed and the operand margin fails.

.. table:: Run 19's stages at 8 threads

   ===============  ==========  ================================================
   Stage            Minutes     Result
   ===============  ==========  ================================================
   synthesis        2           59,439 standard cells and 12 SRAMs
   floorplan        1
   placement        8           setup +5.6 ps after the hook's repair
   tree             7
   global routing   36          no overflow; 17 min of routing (71 extra
                                iterations), 16 min of repair
   detailed route   128         0 violations after 8 passes; peak 29.7 GB
   ECO              3           694 setup swaps, SLVT 28.0%
   final, views     7           GDS, LEF, Liberty at slow and fast
   sign-off         about 25    ``SIGNOFF FAIL`` (slack, clocks, electrical,
                                record)
   ===============  ==========  ================================================

.. code-block:: text

   grt repair: before repair (global-routing estimates)
   worst slack max -205.4
   worst slack min -32.7
   tns max -29905.4
   grt repair: after repair (global-routing estimates)
   worst slack max -26.4
   worst slack min 6.1
   tns max -167.3
   router violations by pass: 32382, 7495, 6278, 326, 33, 9, 9, 0
   [INFO DRT-0267] cpu time = 15:01:49, elapsed time = 02:04:06, memory = 24129.51 (MB), peak = 29709.24 (MB)
   eco_vt: before the swaps (extracted parasitics): worst slack max -43.9, min 0.6
   eco_vt: 694 setup swaps; SLVT 18178 of 64959 standard cells (28.0%)
   SIGNOFF FAIL history_unit-base (not signed off): 25 passed; failed: slack, clocks, electrical, record

The repair over the global routes closes most of the write-path miss. Against
runs 16 and 17 (the same RTL, no repair after the tree):

.. table:: Signed-off figures, runs 16 and 17 against run 19

   ==============================  ==========================  ==========================
   Figure                          Runs 16, 17                 Run 19
   ==============================  ==========================  ==========================
   setup at SS, TT, FF (func)      -226.0, -83.0, -8.4 ps      -35.9, +72.0, +100.6 ps
   failing endpoints, TNS at SS    581, -17.75 ns              78, -0.55 ns
   operand outputs at SS           -78.2 ps                    pass
   hold at SS, TT, FF              -14.3, -17.7, -21.1 ps      +24.6, +9.2, +2.5 ps
   slew over 320 ps (SS, TT, FF)   275, 137, 114 pins          78, 60, 65 pins
   worst slew                      687 ps                      366 ps
   capacitance                     one pin                     pass
   port-register skew of clk       51.2 ps                     74.6 ps (limit 58.8)
   IR drop, worst rail             2.83%                       2.04%
   power on the workload (TT)      112.4 mW (SRAMs + 3 mW)     76.6 mW
   router violations, DRC, LVS     0, pass, pass               0, pass, pass
   operand read margin             -78.2 ps                    +14.0 ps (limit +40)
   hold buffers                    2,443                       3,179
   ==============================  ==========================  ==========================

The worst setup path now runs from ``writeback_target[0]`` to a capture
register (``crossbar.held_data[19]``), not to the register file's storage.
The lower power and IR drop come from the locked limits, which no longer add
3 mW to each SRAM. The new grid passed signoff's grid, IR and DRC checks.

Four checks failed. Slack and electrical failed partly because the pending
rows for hold, output setup and capacitance no longer matched a miss (signoff
asks for such rows to be removed), and partly on the remaining setup and slew
misses. The record check failed because every main figure moved from run 16's
record. Clocks failed on a new miss: the port-register skew of ``clk`` is
74.6 ps at SS against 58.8 ps, on 30 of 3,789 port registers, with a
register-file storage clock at 406 ps against the mean of 331 ps. The tree
script is that of runs 16 and 17, which read 51.2 ps; the cause has not yet
been found. The pending rows were renewed at commit 753b36a, and
``signoff run --record`` was run again on the same build, which writes
``runs/signoff.csv`` from run 19.

The project's own checks: four-state and the scan shift simulation through
all eight chains pass; SLVT is 28.0%; the operand read margin is +14.0 ps
against 40 ps (fail, pending).

Run time
--------

The whole run took 3 h 34 min at 8 threads, within the 4.5 hours aimed for,
with the detailed route at 128 minutes (run 17: 219 minutes at 14 threads on a
slower machine). The router's first two passes took 27 and 39 minutes and
left 32,382 and 7,495 violations; the third took 32 minutes for little gain
(6,278), and the five after it took 30 minutes together. The first pass's
violations are mostly on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1438      0    404      0    321      0     76      0     16      0      4
   Metal Spacing     1234    671      0   1900      0    511      0    350      0    129      0     20
   Recheck              8   3139      0   2225      0   1099      0    472      0    195      0     51
   Short                0   1675     58    655     25    533     53    498     19    235     24     97
   eolKeepOut           0   9801      0   1341      0   1533      0    410      0     72      0     12

Global routing needed 70 extra iterations in three rounds to remove overflow,
with the overflow at the register file's western edge (x = 92 to 94 um), among
the register clocks and the nets of the storage flops. The scan chains ran
through each register's flops in bit order while the slices are not placed in
bit order, so each storage flop's output net also carried a scan wire of up to
70 um across the register file (register 12: 941 um of chain for 64 flops, 565
um in order of location). The scan order now follows placement (commit
167fbaf); with it, the final revision's global routing needed 11 extra
iterations (run 20). Its effect on the detailed router is not yet measured.
