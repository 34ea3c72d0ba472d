Run 60: the base's ECO swaps again with the early-clock steps
=============================================================

Run 55 left the base of commit 9c3b16f at ``SIGNOFF OPEN``. Setup at SS
missed by 42.8 ps on 362 endpoints, and the operand read margin was
+10.5 ps. Commit 4f54992 adds the early-clock steps to the ECO stage's
threshold-voltage session (``flow/eco_vt.tcl``):

- each register gate's tree is tried a flavour faster;
- then the clocks of the registers that launch operand reads.

The port budgets are read again after each gate. In the base, a gate is
taken only while its storage reads with less than the operand target's 45 ps
(``ECO_EARLY_STORAGE = operand``). The reason is that the final revision's
register-file clock leaves are held to the base's.

The session ran on run 55's ``5_4_eco_slew.odb`` in run 55's clone (run 53's
tree), with the flow files of commit 4f54992. It was followed by the final
stage, views, ``make targets`` and ``signoff run signoff/history_unit.toml
--record`` (started 05:27, sign-off ended 06:15):

.. code-block:: text

   eco_vt: before the early clocks, the constraints read again
   worst slack max -43.0
   worst slack min 2.8
   tns max -4112.8
   eco_vt: early storage clocks: 257 trials, 170 cells to SLVT, storage mean 355.8 ps, operand +14.0 ps
   eco_vt: after the early storage clocks
   worst slack max -40.5
   tns max -3278.9
   eco_vt: 2434 setup swaps; SLVT 20980 of 67678 standard cells (31.0%)

Most of the trials were undone. In the base, the writes into the storage end
among the 362 failing endpoints, so an earlier storage clock made the TNS
worse. For example, register gate 23's delay stages took the TNS from -3.46
to -3.66 ns. No operand launch was tried: the registers that launch the worst
reads were SLVT already, or had been tried as part of a gate's tree.

``make targets``:

.. code-block:: text

   pass    slvt share 31.0% (20980 of 67678 standard cells), limit 32%
   FAIL    operand read margin +14.6 ps (registers.operand_line[800]$_SDFFE_PP0P_/QN to operand_data[113]), limit +40.0 ps
   figure  register-file clock leaves 320.9 min, 355.8 mean, 391.6 max ps over 2048 pins

Sign-off:

.. code-block:: text

   fail setup/func/SS: -0.041135 ns (at least 0), writeback_target[6] to registers.register_gate[5].gate.integrated_gate/ENA; 320 of 15665 endpoints miss, by 3.475 ns in all
   pass output_setup/func/SS: 0.014623 ns (at least 0), registers.operand_line[800]$_SDFFE_PP0P_/QN to operand_data[113]
   pass port_skew/func/SS/clk: 0.046031 ns (at most 0.0588), registers.slice[31].bit_slice.word[30].value$_DFF_P_/CLK at 0.364, mean 0.3179; 0 of 3790 port registers over
   SIGNOFF OPEN history_unit-base (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In the clone the pending row was still run 37's, which names this item. The
checkout's pending row names run 60, and ``signoff run --only lock`` passes
with it.

Setup is -41.1 ps at SS, +64.5 ps at TT and +89.5 ps at FF. Hold is +18.3,
+8.3 and +2.8 ps. The port-register skew is 46.0, 43.6 and 45.1 ps (limit
58.8 ps). The IR drop is 2.08%, and the power on the workload at TT is
77.73 mW. The four-state check, the scan-shift simulation, the starting
utilization (44.1%) and the targets bad-input test pass on this database.

Against run 55:

- setup at SS went from -42.8 to -41.1 ps, with 320 failing endpoints in
  place of 362 and TNS -3.48 ns in place of -4.05 ns;
- the operand read margin went from +10.5 to +14.6 ps;
- the register-file leaves went from 358.7 to 355.8 ps.

The worst path is unchanged. It runs from ``writeback_target[6]`` to register
gate 5's enable: 388 ps from the pin to the gate, of which 49 ps is the last
wire, from an AO222x2 across the block to the gate. The gate's own clock
comes at 201 ps, 140 ps before the mean, behind its two delay stages. Every
cell on that path is SLVT. A later clock at the gate costs its storage, and
so the operand reads, as much. The issue asks for -9.2 ps (run 37, before
commit 9c3b16f), and these swaps do not reach it.
