Run 56: the final revision's threshold-voltage swaps again, with the operand pass and useful skew by flavour
==========================================================================================================

Run 54 took the final revision of commit 9c3b16f through its route and the
ECO stage's slew and hold session. Over the flow's extraction of the result
(``6_final.spef``) a timing session read -7.7 ps at SS on 9 endpoints
(TNS -49.1 ps). The worst path:

.. code-block:: text

   writeback_valid[2] (in)                                     968.7
   place26514/Y (BUFx3_ASAP7_75t_SL)          fanout 20       1145.2
   _104146_/Y (AO32x2_ASAP7_75t_SL)                           1260.9
   place18792/Y (BUFx5_ASAP7_75t_SL)          fanout 27, 43.3 fF, slew 76.0 ps   1318.6
   _114039_/Y (AO222x2_ASAP7_75t_SL)          125.2 ps with its input wire        1443.8
   registers.slice[47].bit_slice.word[26].value$_DFF_P_/D                        1466.8
   capture clock: register gate 26, two LVT delay stages, LVT gate and branch    1507.8
   slack                                                                           -7.7

Every cell on the data path was SLVT already. The path of the same
register's hold had 25.8 ps at FF, and the paths that it launches had
106.0 ps. A first sign-off of that database (``signoff run
signoff/history_unit_final.toml --record`` in run 54's clone) read setup at
SS -7.0 ps, at the same endpoint (its report was lost when the next run
emptied the folder, so the count of endpoints is not known). Every class it reached
passed (placement, size, grid, structure, bench, design, coverage, equiv,
frozen, electrical, parasitics, corners, crossings, LVS). The memory guard
stopped it after LVS, while the base's detailed route of run 55 ran beside it. ``make targets
VARIANT=final`` read an operand read margin of +16.3 ps. It read
register-file clock leaves 38.8 ps after the base's mean of run 53 (limit
+25 ps), and 48.1 ps of port-register skew.

Commits 7df9d64 and eebc854 add three steps to the swaps
(``flow/eco_vt.tcl``), and commit 2d3301c restructures them:

- Late clock gates. Where a register is still more than 45 ps after the mean
  once the branch swaps are done, its clock gate and the gate's delay stages
  move to SLVT.
- An operand pass. After the setup swaps, cells on operand-output paths under
  45 ps move to SLVT.
- Useful skew by flavour. The nearest clock buffer above a register that still
  misses moves one flavour slower. The swap is kept only where the TNS is
  better, the worst slack is no worse, and hold and the operand slack hold.
  The latest register must also stay within 50 ps of the mean.

The stage's swaps of commit eebc854 were run again on run 54's
``5_4_eco_slew.odb`` in the same clone (the flow's ``run`` target with
``RUN_SCRIPT=flow/eco_vt.tcl``), then ``make views
VARIANT=final`` and ``make targets VARIANT=final``:

.. code-block:: text

   eco_vt: before the swaps (extracted parasitics)
   worst slack max -18.0
   eco_vt: 20 buffers on late branches over +35.0 ps, 20 to SLVT
   eco_vt: 0 late clock gates over +45.0 ps, 0 cells to SLVT, worst hold +9.1 ps (+9.1 ps before)
   eco_vt: setup pass 1: 154 paths under +5.0 ps, 330 cells to SLVT, worst -9.7 ps
   eco_vt: setup pass 2: 43 paths under +5.0 ps, 0 cells to SLVT, worst -9.7 ps
   eco_vt: operand pass 1: 127 operand paths under +45.0 ps, 61 cells to SLVT, operand slack +21.3 ps
   eco_vt: 170 operand swaps: operand slack +18.9 to +21.3 ps, worst hold +5.3 ps (+5.3 ps before)
   eco_vt: skew pass 1: clkbuf_leaf_18_clk BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L for registers.slice[47].bit_slice.word[26].value$_DFF_P_/D: worst -9.7 to -5.0 ps, TNS -70.9 to -28.4 ps, ..., kept
   eco_vt: skew pass 1: delaybuf_25_clk BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L for registers.slice[46].bit_slice.word[26].value$_DFF_P_/D: worst -5.0 to -0.5 ps, TNS -28.4 to -1.6 ps, hold +5.3 to +5.3 ps, operand +21.4 to +15.9 ps, ..., undone
   eco_vt: useful skew by flavour: 5 buffers tried, 3 kept
   worst slack max -5.0
   worst slack min 5.3
   tns max -27.1
   eco_vt: 330 setup swaps; SLVT 19800 of 70957 standard cells (27.9%)

The same session with the swaps of commit 2d3301c, on a copy of that
database, gave the same lines to the tenth of a picosecond.

.. code-block:: text

   FAIL    operand read margin +19.3 ps (registers.slice[29].bit_slice.word[27].value$_DFF_P_/QN to operand_data[221]), limit +40.0 ps
   figure  register-file clock leaves 366.9 min, 394.3 mean, 411.8 max ps over 2048 pins
   figure  port register skew of clk 48.0 ps (363.7 to 411.8, mean 389.1, 25.4 ps off the mean at most) over 4159 registers

A second slower buffer, ``delaybuf_25_clk``, would have taken the worst slack
to -0.5 ps. The step undid it because it would also have taken the operand
slack from +21.4 to +15.9 ps. That would trade one open item for another, and
both stay open.

The remaining misses are the write paths into register word 26 and the
operand reads. Both turn on where the register-file clocks sit. This
revision's storage clocks arrive 39.8 ps after the base's mean, against 14.0 ps
in run 52. Moving them earlier helps the reads and costs the writes, and the
reverse holds too, so no swap can close both. The write path's slow net
(``place18792``, a BUFx5 into 27 loads) needs a new buffer and a new route,
which this run did not do.

Sign-off
--------

``signoff run signoff/history_unit_final.toml --record`` in the same clone
(02:33 to 02:56, beside the base's sign-off of run 55), with run 55's base
database as the reference for the frozen check:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
   slack setup/func/SS fail -0.002922 ns (at least 0), writeback_valid[2] to registers.slice[47].bit_slice.word[26].value$_DFF_P_/D; 8 of 16929 endpoints miss, by 0.01044 ns in all
   slack output_setup/func/SS pass 0.019292 ns (at least 0), registers.slice[29].bit_slice.word[27].value$_DFF_P_/QN to operand_data[221]
   clocks port_skew/func/SS/clk pass 0.03129 ns (at most 0.0588)
   SIGNOFF FAIL history_unit-final (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup at TT and FF is +67.1 and +92.6 ps. Hold is +14.3, +10.4 and +5.3 ps
at SS, TT and FF. The port-register skew is 31.3, 30.0 and 33.2 ps, IR drop
2.19%, the wire 917.1 mm, and the power on the workload at TT 78.76 mW.
``make targets VARIANT=final`` against run 55's base report: SLVT 27.9%,
operand read margin +19.3 ps (limit 40 ps), register-file clock leaves
+35.6 ps against the base's mean of 358.7 ps (limit +25 ps). Four-state
reset, scan shift (7 x 1,087 + 350 flops), the resets after a scan test (the
cut-reset copy fails), and the bad inputs of the targets and leaf checks all
pass.

Against run 52, the last sign-off of the RTL before commit 9c3b16f
(``SIGNOFF PASS``, +3.8 ps, operand read margin +35.1 ps, leaves +14.0 ps),
this build misses setup by 2.9 ps on 8 endpoints. It is 15.8 ps short of
that operand read margin, and its register-file clock leaves now exceed the
limit.
