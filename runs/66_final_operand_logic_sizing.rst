Run 66: the final revision with the operand read paths sized up
================================================================

Run 59 signed off the final revision of commit 9c3b16f (run 54's route) with
an operand read margin of +22.8 ps. Run 63 sized the registers that launch
the worst reads and reached +30.5 ps, but the new route of a sized register's
clock leaf broke the clock-pin slew limit (``runs/63_final_launch_sizing.rst``).
A probe over run 63's final database read the worst read, register word 0 of
slice 21 to ``operand_data[213]`` at +28.6 ps, cell by cell:

.. code-block:: text

   registers.slice[21].bit_slice.word[0] CLK to QN   SDFHx1   98.0 ps  10.5 fF
   _067854_                                          OAI22x1  19.3 ps   0.8 fF
   _067855_                                          OR4x1    38.8 ps   1.0 fF
   _067895_                                          OR4x1    86.2 ps  15.1 fF
   output1601                                        BUFx2    64.9 ps  10.3 fF

The last OR4x1 drives the port's buffer and the operand check, and the port's
BUFx2 drives the port's load. Of the 229 cells on the reads under +45 ps, 174
were OAI22x1, OR4x1 and BUFx2 logic cells. A logic cell changes no clock net,
so its sizing leaves the clock tree, the port-register skew and the clock-pin
slew as they were routed.

Run 66 is run 54's routed database (``5_route_pre_eco.odb`` and its
extraction, in run 56's clone) through the ECO stage of commit 95b2661: the
slew and hold session (``flow/eco_slew.tcl``) with the operand logic sizing
(``flow/eco_size.tcl``, ``size_operand_cells``, ``ECO_OPERAND_SIZING = 1`` in
the final revision), then the extraction, the threshold-voltage session, the
final stage, views, ``make targets``,
``signoff run signoff/history_unit_final.toml --record`` and the project's
checks. The clone holds the sources of commit 9c3b16f and the flow, scripts
and Makefile of commit 95b2661; its bench is that of commit 9c3b16f. The net
list of one pin without an access point (``5_4_eco_access.txt``, one net) came
from run 54's first attempt, as in run 63.

Slew, hold and sizing session
-----------------------------

For each operand read under +50 ps, worst first, each logic cell on it, from
the port back, was tried at up to three larger drives of its family and
flavour, and the best drive kept where its output gained and the design's
worst setup slack, TNS, worst hold slack and operand slack read no worse. A
cell whose paths all read over +50 ps was not tried. A first attempt without
that rule reached the session's cap of 900 trials in its first pass, at the
same +30.9 ps, and was stopped before its route.

.. code-block:: text

   eco_slew: before repair (extracted parasitics)
   worst slack max -17.8
   worst slack min -2.9
   eco_size: operand outputs +12.0 ps before the logic sizing
   eco_size: logic pass 1: 187 operand reads under +50.0 ps, 816 cells to try
   eco_size: logic pass 1 ends: 278 cells sized in all, 825 trials, operand outputs +30.9 ps (registers.slice[59].bit_slice.word[19].value$_DFF_P_/QN to operand_data[187])
   eco_size: logic pass 5: 48 operand reads under +50.0 ps, 0 cells to try
   eco_size: logic sizing: 845 trials, 283 cells sized, operand outputs +30.9 ps
   eco_slew: hold repair with 7971 registers released and 1223 clock nets held
   eco_slew: 200 cells added, 283 resized; 1116 nets changed lose their wires and are routed again

The sized cells:

.. code-block:: text

   184  BUFx2 to BUFx4f      10  BUFx3 to BUFx4f     3  BUFx4f to BUFx6f
    75  OR4x1 to OR4x2        8  BUFx3 to BUFx5      2  OR3x1 to OR3x2
                                                     1  BUFx5 to BUFx6f

All of them were SLVT before and after. In all 184 trials of a cell that
tried BUFx3, BUFx4 and BUFx4f, BUFx4 read worse than both. After the last pass the worst read was register word 19 of
slice 59, whose path has no logic cell with a larger drive that gains. The
hold repair added 200 buffers. The new route of 1,116 nets ran from 17:37 to
18:46 at 12 threads (run 63's 1,015 nets took 1 h 46 min at 8), with a peak
of 38.3 GB, and ended with 0 violations (10,139 after the first iteration,
then 1,295, 893, 300, 148, 134, 96, 31, 6, 2, 2 and 0) and no antenna
violation.

Threshold-voltage session
-------------------------

.. code-block:: text

   eco_vt: before the swaps (extracted parasitics)
   worst slack max -18.9
   worst slack min 7.8
   eco_vt: after the setup swaps
   worst slack max -10.5
   worst slack min 3.8
   eco_vt: operand pass 1: 15 operand paths under +45.0 ps, 10 cells to SLVT, operand slack +40.0 ps
   eco_vt: operand pass 2: 8 operand paths under +45.0 ps, 6 cells to SLVT, operand slack +40.7 ps
   eco_vt: useful skew by flavour: 6 buffers tried, 4 kept
   eco_vt: early storage clocks: 371 trials, 337 cells to SLVT, storage mean 375.3 ps, operand +40.3 ps
   eco_vt: early clocks: 393 trials, 355 cells to SLVT, operand +41.4 ps
   eco_vt: hold mend: 0 trials, 0 kept, worst hold +5.5 ps
   eco_vt: after the hold mend
   worst slack max 4.8
   worst slack min 5.5
   tns max 0.0
   eco_vt: 343 setup swaps; SLVT 20013 of 70957 standard cells (28.2%)

The operand swaps were kept: the worst hold slack stayed over the hold floor.

``make targets`` (against run 62's base):

.. code-block:: text

   pass    operand read margin +42.6 ps (registers.slice[59].bit_slice.word[19].value$_DFF_P_/QN to operand_data[187]), limit +40.0 ps
   figure  register-file clock leaves 354.0 min, 375.3 mean, 406.7 max ps over 2048 pins
   pass    register-file clock leaves +14.9 ps against the base's mean of 360.4 ps, limit +25.0 ps
   pass    slvt share 28.2% (20013 of 70957 standard cells), limit 32%

Sign-off
--------

``signoff run signoff/history_unit_final.toml --record`` ran from 19:24 to
19:39, with run 62's base as the frozen reference:

.. code-block:: text

   pass setup/func/SS: 0.003608 ns, writeback_valid[2] to registers.slice[47].bit_slice.word[26].value$_DFF_P_/D
   pass output_setup/func/SS: 0.04259 ns, registers.slice[59].bit_slice.word[19].value$_DFF_P_/QN to operand_data[187]
   pass hold/func/FF: 0.005497 ns, registers.operand_line[11]$_SDFFE_PP0P_/QN to registers.operand_line[28]$_SDFFE_PP0P_/SI
   pass slew/func/TT: 42.138 ps (at most 60), registers.slice[37].bit_slice.word[4].value$_DFF_P_/CLK; 0 of 7959 pins over
   SIGNOFF PASS history_unit-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup reads +3.6, +66.7 and +92.7 ps at SS, TT and FF, hold +9.6, +5.7 and
+5.5 ps, the operand outputs +42.6 ps at SS, and setup in ``shift``
+453.5 ps. The port-register skew is 36.1, 31.3 and 33.3 ps (limit 58.8 ps),
the clock-pin slew at TT 42.1 ps, and the worst signal slew 307.3 ps at SS.
Static IR drop is 2.19% on VDD and 1.95% on VSS, power on the workload at TT
79.0 mW, the route 917.2 mm with 0 violations, 70,957 placed cells at 54.6%.
``[frozen]`` reads 0 changes of pins, pin order, outline, M8 and M9 against
run 62's base.

The project's checks on run 66's database: four-state pass, scan shift pass
(7 chains of 1,087 core flops and one of 350 ring flops), the resets after a
scan test pass (the cut-reset copy fails, as it must), starting utilization
47.2%. Excerpts of the sign-off run are in ``doc/signoff/final/`` and the
picture is ``doc/layout_final.png``.

Run 66 is the final revision's build of record; it is not one
``make signoff`` of a clean checkout. The build of the RTL before commit
9c3b16f (run 52) read setup +3.8 ps and an operand read margin of +35.1 ps;
run 66 reads +3.6 ps and +42.6 ps.
