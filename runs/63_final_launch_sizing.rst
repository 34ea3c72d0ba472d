Runs 63 to 65: the final revision with sized operand launches
==============================================================

Run 59 signed off the final revision of commit 9c3b16f (run 54's route) with
an operand read margin of +22.8 ps. The worst reads came from register word
19's storage, whose writes leave no slack for an earlier clock, and every
cell on them was SLVT (``runs/58_final_early_clocks.rst``). A probe on run
59's database sized the launching register of the worst read from SDFHx1 to
SDFHx2, twelve times over, and read +35.7 ps in session. Sizing changes the
cell's footprint, so it needs a new route of the changed nets.

Run 63 is run 54's routed database (``5_route_pre_eco.odb`` and its
extraction, in run 56's clone) through the ECO stage of commits 1701049 and
fab4d6e. The slew and hold session (``flow/eco_slew.tcl``) sizes up the
operand launches (``flow/eco_size.tcl``, ``ECO_LAUNCH_SIZING = 1``) and routes
the changed nets again. The extraction and the threshold-voltage session with
its hold mend follow, then the final stage, views, ``make targets``,
``signoff run signoff/history_unit_final.toml --record`` and the project's
checks. Run 56's clone held the net list of one pin without an access point
from run 54's first attempt (``5_4_eco_access.txt``, one net), which the
session routed again with the others; ``make eco`` deletes that list and finds
it again on a first attempt.

Slew, hold and sizing session
-----------------------------

.. code-block:: text

   eco_slew: before repair (extracted parasitics)
   worst slack max -17.8
   worst slack min -2.9
   eco_size: operand outputs +12.0 ps before
   eco_size: pass 1: 81 registers launch operand reads under +45.0 ps
   eco_size: pass 2: 62 registers launch operand reads under +45.0 ps
   eco_size: pass 3: 31 registers launch operand reads under +45.0 ps
   eco_size: 160 trials, 157 registers sized, operand outputs +23.8 ps; 102 clock nets to route again
   eco_slew: 201 cells added, 157 resized; 1015 nets changed lose their wires and are routed again

Each sized register gained 0.7 to 46.4 ps at its output in session, and no
kept trial moved the worst setup or hold slack. Three trials were undone. The
trials stopped at the session's cap of 160 with
31 registers still under 45 ps. The hold repair added 201 buffers. The new
route of 1,015 nets (run 54's had 399) ran from 12:47 to 14:33 at 8 threads,
with a peak of 34.1 GB. It ended with 0 violations (11,931 after the first
iteration, then 1,788, 1,307, 341, 182, 114, 106, 84, 22, 13, 8, 4, 4 and 0)
and no antenna violation.

Threshold-voltage session (run 63)
----------------------------------

.. code-block:: text

   eco_vt: before the swaps (extracted parasitics)
   worst slack max -18.3
   worst slack min -0.7
   eco_vt: after the setup swaps
   worst slack max -10.0
   worst slack min 2.9
   eco_vt: operand pass 1: 86 operand paths under +45.0 ps, 50 cells to SLVT, operand slack +24.6 ps
   eco_vt: operand swaps undone: worst hold +2.9 ps against +2.9 ps before
   eco_vt: useful skew by flavour: 8 buffers tried, 4 kept
   eco_vt: before the early clocks, the constraints read again
   worst slack max 0.3
   eco_vt: early storage clocks: 368 trials, 332 cells to SLVT, storage mean 376.1 ps, operand +20.4 ps
   eco_vt: early clocks: 471 trials, 422 cells to SLVT, operand +29.9 ps
   eco_vt: hold mend: 3 trials, 3 kept, worst hold +3.2 ps
   eco_vt: after the hold mend
   worst slack max 5.7
   worst slack min 3.2
   tns max 0.0
   eco_vt: 341 setup swaps; SLVT 20063 of 70958 standard cells (28.3%)

The operand swaps (122 cells) were all undone: the worst hold slack was
under the hold floor of 5 ps before them and fell by less than 0.1 ps. The
early storage clocks moved the registers' mean earlier, and with it the
operand outputs' budgets, so the reads from the read lines lost slack
(+22.5 to +20.4 ps). The launch step then took the read lines' registers and
branches and reached +29.9 ps.

``make targets`` (against run 62's base):

.. code-block:: text

   FAIL    operand read margin +30.5 ps (registers.slice[21].bit_slice.word[0].value$_DFF_P_/QN to operand_data[213]), limit +40.0 ps
   figure  register-file clock leaves 350.0 min, 376.1 mean, 411.8 max ps over 2048 pins
   pass    register-file clock leaves +15.7 ps against the base's mean of 360.4 ps, limit +25.0 ps
   pass    slvt share 28.3% (20063 of 70958 standard cells), limit 32%

The worst read now comes from register word 0's storage. The register
``registers.slice[21].bit_slice.word[0]`` was not among the 160 trials.

``signoff run signoff/history_unit_final.toml --record`` ran from 15:26 to
15:46, with run 62's base as the frozen reference:

.. code-block:: text

   pass setup/func/SS: 0.005064 ns, writeback_valid[0] to registers.slice[35].bit_slice.word[0].value$_DFF_P_/D
   pass output_setup/func/SS: 0.030459 ns, registers.slice[21].bit_slice.word[0].value$_DFF_P_/QN to operand_data[213]
   pass hold/func/FF: 0.003586 ns, writeback_result[229] to registers.slice[37].bit_slice.word[16].value$_DFF_P_/D
   fail slew/func/TT: 77.05 ps (at most 60), registers.slice[37].bit_slice.word[16].value$_DFF_P_/CLK; 4 of 7959 pins over
   SIGNOFF FAIL history_unit-final (not signed off): 27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup at SS reads +5.1 ps, hold +17.2, +8.2 and +3.6 ps at SS, TT and FF, and
the port-register skew 36.9 ps at SS. The clock-pin slew fails at TT on four
registers of one leaf net of register gate 16
(``clknet_3_3_0_registers.register_gate[16].gate.gated_clk``, 11 sinks). Two
of them are sized registers, so the leaf was among the 102 clock nets routed
again. A probe over the final SPEF at SS read 65.5 to 78.3 ps at those four
clock pins, behind a driver (``BUFx24_ASAP7_75t_SL``) that is SLVT already,
so no swap can mend it. A stronger or split leaf needs another new route.
Run 63 is therefore not adopted. ``flow/config.mk`` leaves the sizing off in
both revisions (``ECO_LAUNCH_SIZING``), and run 59 stays the final revision's
build of record.

Run 64: the operand swaps kept
------------------------------

Run 64 is run 63's threshold-voltage session again, on the same database,
with one change to it: the operand swaps kept wherever the worst hold slack
stays at or above zero (the hold mend follows them). The 122 swaps were then
kept, but they read the operand outputs at +24.6 ps before and after them:

.. code-block:: text

   eco_vt: 122 operand swaps: operand slack +24.6 to +24.6 ps, worst hold +2.9 ps (+2.9 ps before)
   eco_vt: early storage clocks: 368 trials, 329 cells to SLVT, storage mean 376.2 ps, operand +24.3 ps
   eco_vt: early clocks: 462 trials, 414 cells to SLVT, operand +29.9 ps
   eco_vt: hold mend: 5 trials, 5 kept, worst hold +3.2 ps
   worst slack max 5.7
   worst slack min 3.2
   eco_vt: 341 setup swaps; SLVT 20175 of 70958 standard cells (28.4%)

The session ended at the same +29.9 ps as run 63, so the change gained
nothing and is not in the flow. Run 64 was not signed off; its route is run
63's, with the same clock leaf.

Run 65: this flow without the sizing
------------------------------------

Run 65 is the threshold-voltage session of commit 1701049 (the hold mend and
the useful-skew limit of 54 ps, no sizing) on run 54's slew-repaired
database, the one that run 59 took (``ECO_EARLY_STORAGE = all``). Every line
that the session printed is the same as run 59's, trial for trial; no trial
there had come near the skew limit (the latest register read +39.2 ps at
most). The hold mend then found no endpoint under 3 ps:

.. code-block:: text

   eco_vt: early clocks: 476 trials, 425 cells to SLVT, operand +24.9 ps
   worst slack max 5.4
   worst slack min 5.3
   eco_vt: hold pass 1: 0 register endpoints under +3.0 ps
   eco_vt: hold mend: 0 trials, 0 kept, worst hold +5.3 ps
   eco_vt: 330 setup swaps; SLVT 20224 of 70957 standard cells (28.5%)

Run 65 was not taken through the final stage or sign-off; run 59 stays the
final revision's build of record. ``make targets`` of run 59's database
against run 62's base report reads the register-file clock leaves +15.8 ps
after the base's mean (limit +25 ps) and the operand read margin +22.8 ps.
