Runs 58 and 59: the final revision's storage clocks a flavour faster
====================================================================

Run 57 signed off the final revision of commit 9c3b16f with ``SIGNOFF PASS``,
but with two of the project's targets missed. The operand read margin was
+15.0 ps against 40 ps. The register-file clock leaves came 37.1 ps after the
base's mean at SS, against a limit of +25 ps.

A probe of run 57's database (``final_branches.tcl``, a session outside the
tree over ``6_final.spef``) grouped the 2,048 storage clock pins by their
256 leaf nets. For each leaf it gave the worst slack of the reads that start
there and of the writes that end there. The worst read, +15.0 ps, came from
register gate 27's storage. That gate, its two delay stages and its tree were
LVT, and the writes into those registers had 31.7 ps to spare. Each of the 34
leaves with reads under 35.1 ps had more write slack than the read slack it
lacked. So the storage clocks could come earlier without a new wire, one
flavour faster, gate by gate.

Both runs start from run 54's ``5_4_eco_slew.odb``, the database after the
slew and hold session, in run 56's clone. Each runs the threshold-voltage
session, then the final stage, views, ``make targets VARIANT=final`` and
``signoff run signoff/history_unit_final.toml --record``.

Run 58
------

The session of run 57, followed by a first form of the step, which was not
committed. It took each register gate in order of its storage's worst read
slack, and tried first the gate with its delay stages, then each buffer
below the gate. Each trial was kept only where:

- the worst setup slack stayed at or above the lesser of its figure before
  and 5 ps, and the TNS was no worse;
- hold stayed at or above the lesser of its figure before and 5 ps;
- the operand slack was no worse;
- the clocks stayed inside the skew limit.

The port budgets were not read again. The session ended at:

.. code-block:: text

   eco_vt: early storage clocks: 371 trials, 333 cells to SLVT, storage mean 375.9 ps, operand +27.3 ps
   worst slack max -0.2
   worst slack min 5.3

``make targets VARIANT=final`` (run 55's base as the reference):

.. code-block:: text

   FAIL    operand read margin +21.1 ps (registers.operand_line[496]$_SDFFE_PP0P_/QN to operand_data[221]), limit +40.0 ps
   pass    register-file clock leaves +17.2 ps against the base's mean of 358.7 ps, limit +25.0 ps

Sign-off (04:59 to 05:16) read ``SIGNOFF PASS history_unit-final: 28 passed``.
Setup at SS was +6.0 ps, hold at FF +5.3 ps and the port-register skew at SS
35.7 ps.

The session had read the operand outputs at +27.3 ps, and ``make targets`` at
+21.1 ps. The port budgets follow the registers' mean arrival
(``at_mean_arrival``), and the session had fixed them on its arrivals before
the swaps. A probe read the constraints again over the same database. It gave
+4.3 ps of setup where the session had -0.2 ps, and +26.0 ps on the operand
outputs. The worst operand paths now started at the read lines
(``registers.operand_line``), LVT registers on the ungated tree whose clocks
the step had left alone.

Run 59
------

This is the step of commit 4f54992. It reads the constraints again before
the step, after each gate and after each pass. It also adds a second part:
for each operand path still under 45 ps, worst first, the register that
launches it and the buffers of its branch are tried a flavour faster, under
the same terms.

.. code-block:: text

   eco_vt: before the early clocks, the constraints read again
   worst slack max -1.4
   eco_vt: early storage clocks: 371 trials, 335 cells to SLVT, storage mean 376.2 ps, operand +21.5 ps
   eco_vt: early clocks: 476 trials, 425 cells to SLVT, operand +24.9 ps
   eco_vt: after the early storage clocks
   worst slack max 5.4
   worst slack min 5.3
   tns max 0.0
   eco_vt: 330 setup swaps; SLVT 20224 of 70957 standard cells (28.5%)

The first trial, register gate 27 with its delay stages, was undone on the TNS
term. The buffers below that gate, which were tried next, brought most of the
same gain.

``make targets VARIANT=final``, against run 60's base (the same route as
run 55, with that run's swaps):

.. code-block:: text

   pass    slvt share 28.5% (20224 of 70957 standard cells), limit 32%
   FAIL    operand read margin +22.8 ps (registers.slice[29].bit_slice.word[19].value$_DFF_P_/QN to operand_data[221]), limit +40.0 ps
   figure  register-file clock leaves 349.6 min, 376.2 mean, 403.6 max ps over 2048 pins
   pass    register-file clock leaves +20.4 ps against the base's mean of 355.8 ps, limit +25.0 ps

Sign-off (06:06 to 06:25, with run 55's base database as the reference of the
frozen check; run again with run 60's, ended 06:52, with the same
verdict and figures):

.. code-block:: text

   pass setup/func/SS: 0.007467 ns (at least 0), writeback_valid[2] to registers.slice[47].bit_slice.word[26].value$_DFF_P_/D
   pass output_setup/func/SS: 0.022776 ns (at least 0), registers.slice[29].bit_slice.word[19].value$_DFF_P_/QN to operand_data[221]
   pass port_skew/func/SS/clk: 0.036652 ns (at most 0.0588), registers.parity_slice[0].bit_slice.word[2].value$_DFF_P_/CLK at 0.3818, mean 0.3451; 0 of 4159 port registers over
   SIGNOFF PASS history_unit-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +7.5 ps at SS, +67.8 ps at TT and +93.9 ps at FF. Hold is +10.7,
+9.8 and +5.3 ps. The port-register skew is 36.7, 32.8 and 34.7 ps. The IR
drop is 2.19%, and the power on the workload at TT is 79.06 mW. The wiring is
run 56's, since the swaps change no wire.

Against run 57:

- setup at SS went from +0.6 to +7.5 ps;
- the operand read margin went from +15.0 to +22.8 ps (limit 40 ps; run 52,
  before commit 9c3b16f: +35.1 ps);
- the register-file leaves went from 395.8 to 376.2 ps.

The worst read now starts at register word 19. Its gate's trials were undone
because the writes into that word then missed setup: the delay-stage trial
took the worst slack from +0.6 to -8.5 ps. Every cell on the read path is
SLVT. On run 57's worst read, the storage register drove six loads (17.5 fF,
128 ps from clock to output at SS). A larger register or a stronger read path
needs a new route of the changed nets, and that has not been run.

The four-state, scan-shift and scan-reset checks and the targets and leaf
bad-input tests ran again on this database, and all pass. The pin-order and
floorplan checks are of the placed database, which is run 56's.
