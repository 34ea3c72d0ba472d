Run 57: the final revision's swaps with the operand floor of the flavour step
============================================================================

Run 56 signed off the final revision of commit 9c3b16f with ``SIGNOFF FAIL``.
Setup at SS missed by 2.9 ps on 8 endpoints, all writes into register word
26 from ``writeback_valid[2]``. The ECO stage's flavour step had undone the one
swap that would have closed those paths. That swap moved ``delaybuf_25_clk``,
which clocks register gate 26 and its neighbours, one flavour slower, and it
took the stage from -5.0 to -0.5 ps. It also cost the operand outputs 5.5 ps
(+21.4 to +15.9 ps). The step kept a swap only where the operand slack stayed
at or above the lesser of its figure before and 45 ps.

Sign-off's setup is a class of the sign-off. The operand read margin is the
project's target of 40 ps, already missed in both revisions and listed in
``signoff/pending``. Commit 7ae3ae3 therefore puts sign-off's setup first.
Where a swap makes the worst setup slack better, the step now also keeps it
if the operand slack stays at or above a floor of 10 ps. A swap that does not
improve the worst slack is still held to the earlier rule, so small TNS gains
cannot wear the operand slack down to the floor.

The stage's swaps were run again with that rule on run 54's
``5_4_eco_slew.odb`` in run 56's clone, then views, ``make targets``, sign-off
and excerpts:

.. code-block:: text

   eco_vt: skew pass 1: clkbuf_leaf_18_clk BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L for registers.slice[47].bit_slice.word[26].value$_DFF_P_/D: worst -9.7 to -5.0 ps, TNS -70.9 to -28.4 ps, ..., operand +21.3 to +21.4 ps, ..., kept
   eco_vt: skew pass 1: delaybuf_25_clk BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L for registers.slice[46].bit_slice.word[26].value$_DFF_P_/D: worst -5.0 to -0.5 ps, TNS -28.4 to -1.6 ps, ..., operand +21.4 to +15.9 ps, latest register +34.2 ps over the mean, kept
   eco_vt: skew pass 1: clkbuf_1_0__f_clk BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L for registers.slice[43].bit_slice.word[26].value$_DFF_P_/D: worst -0.5 to -0.5 ps, TNS -1.6 to -1.4 ps, ..., operand +15.9 to +10.9 ps, ..., undone
   eco_vt: skew pass 1: clkbuf_1_0_0_registers.register_gate\[0\].gate.gated_clk BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L for registers.slice[35].bit_slice.word[0].value$_DFF_P_/D: worst -0.5 to -0.3 ps, TNS -1.6 to -0.6 ps, ..., kept
   eco_vt: useful skew by flavour: 6 buffers tried, 4 kept
   worst slack max -0.3
   worst slack min 5.3
   tns max -0.3

   FAIL    operand read margin +15.0 ps (registers.slice[29].bit_slice.word[27].value$_DFF_P_/QN to operand_data[221]), limit +40.0 ps
   FAIL    register-file clock leaves +37.1 ps against the base's mean of 358.7 ps, limit +25.0 ps

``signoff run signoff/history_unit_final.toml --record`` (03:12 to 03:28),
with run 55's base database as the reference for the frozen check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   slack setup/func/SS 0.000648 ns (at least 0), writeback_valid[2] to registers.slice[47].bit_slice.word[26].value$_DFF_P_/D
   slack output_setup/func/SS 0.015012 ns (at least 0), registers.slice[29].bit_slice.word[27].value$_DFF_P_/QN to operand_data[221]
   clocks port_skew/func/SS/clk 0.030781 ns (at most 0.0588), registers.parity_slice[0].bit_slice.word[2].value$_DFF_P_/CLK at 0.3818, mean 0.351; 0 of 4159 port registers over
   SIGNOFF PASS history_unit-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup at SS is +0.6 ps, at TT +65.0 ps and at FF +92.0 ps. Hold is +14.3,
+10.4 and +5.3 ps (``shift`` at SS: +13.0 ps). The port-register skew is
30.8, 29.3 and 32.9 ps, IR drop 2.19% and 1.95%, and the power on the workload
at TT 78.76 mW. The wiring is run 56's, since the swaps change no wire. The
four-state, scan-shift, scan-reset, pin-order and floorplan checks of run 56
are of the same netlist, placement and wiring, and were not run again.

Against run 56: setup at SS from -2.9 to +0.6 ps, and the operand read margin
from +19.3 to +15.0 ps. The register-file clock leaves went from +35.6 to
+37.1 ps after the base's mean. The setup margin at SS is thin. The write
path's slow net (``place18792``, a BUFx5 into 27 loads) is as before.

Run 55's ECO stage would have ended the same under this rule. Each swap that
it undid for the operand slack left that slack under 10 ps (+4.0 and
+3.2 ps). The others were undone for the skew limit or for a worse worst
slack.
