Run 55: the base's global routes of run 53 through the locked-legaliser repair, route and ECO stage
===================================================================================================

Run 53 signed off the base of commit 9c3b16f with ``SIGNOFF FAIL``. Setup at
SS was -52.1 ps (open), and the port-register clock skew at SS was 60.8 ps
against 58.8 ps, on register gate 26's branch. That route was made before the
locked-legaliser repair of commit c02cda7. This run puts the base through
that step and then on through the flow of this commit, in run 53's clone. The
clone's flow files were brought to this commit's. Their dates were set back,
so that make kept the stages before global routing.

The locked-legaliser repair
---------------------------

``make build/flow/results/asap7/history_unit/base/5_1_grt_locked.done
NUM_CORES=4`` took run 53's ``5_1_grt.odb`` (the stage's result, kept as
``5_1_grt_stage.odb``) in 8 min 22 s, with a peak of 1.7 GB:

.. code-block:: text

   grt locked repair: before the repair (global-routing estimates)
   worst slack max -75.3
   worst slack min -6.0
   tns max -810.2
   [INFO RSZ-0099] Repairing 66 out of 333 (20.00%) violating endpoints...
   final | 3 | 379 | 39 | 1 | 110 | +0.1% | -29.973 | -4295.6 | -300.3 | 103 | registers.register_gate\[5\].gate.integrated_gate/ENA
   [INFO RSZ-0032] Inserted 425 hold buffers.
   grt locked repair: 66435 cells locked, 4703 free
   max displacement           33.2 u
   grt locked repair: after the repair (global-routing estimates)
   worst slack max -31.1
   worst slack min 9.7
   tns max -311.8

The largest moves belong to the hold buffers, which the locked legaliser
places anew.

The detailed route
------------------

``make route NUM_CORES=10`` ran from 22:40 to 00:29, 1 h 48 min at a peak of
33.1 GB, and ended with 0 violations. It laid 860.3 mm of wire and 1,096,204
vias. Over the ECO stage's extraction of the routed original it reads:

.. code-block:: text

   eco_slew: before repair (extracted parasitics)
   worst slack max -65.7
   worst slack min -0.6
   tns max -9503.8

The route lost 34.6 ps on the global routes' -31.1 ps. Run 53's route,
without the step, read -68.6 ps, so almost nothing of the step's gain
survived. The final revision of run 54 gained 22.5 ps in its route over the same step. The
difference lies in the global-routing stage's settings. The final revision
routes its critical nets resistance-aware, and its repair judges wires by
the RC fitted to the extraction. The base keeps the stock global route and
the kit's RC, which read the wires about 30% fast (run 44), so its repair
stops short of what the routed wires need.

The ECO stage
-------------

``make eco NUM_CORES=11`` (the ECO stage of commit 2d3301c) started at 00:29.
Its slew and hold session read:

.. code-block:: text

   eco_skew: 915 registers end setup paths under 0.0 ps; clk register mean 345.3 ps
   eco_skew: 366 registers taken; left out: 515 that would come more than 30.0 ps after the mean, 34 for their outgoing paths, 0 for hold at their data pin, 0 not on a clock net
   eco_skew: with the 366 buffers worst -57.3 ps, TNS -6916.6 ps; without them worst -65.6 ps, TNS -8798.0 ps: kept
   [INFO RSZ-0032] Inserted 122 hold buffers.
   eco_slew: 488 cells added, 0 resized; 707 nets changed lose their wires and are routed again

The first new route stopped after two passes, 45 minutes in, on
``DRT-1231`` (``registers.operand_line[251]``'s scan input, net
``_001448_``). The second attempt ran with that net's wires taken out too (708 nets).
It started at 01:24, routed clean (10,943, 1,103, 710, ..., 28, 3, 0
violations) and ended at 02:20. The swaps then read, over the new route's
extraction:

.. code-block:: text

   eco_vt: before the swaps (extracted parasitics)
   worst slack max -58.5
   worst slack min 7.1
   tns max -7508.0
   eco_vt: 90 buffers on late branches over +35.0 ps, 90 to SLVT
   eco_vt: after the branch swaps: clk register mean 344.8 ps, latest storage clock 398.6 ps (+53.8), latest register 398.6 ps (+53.8)
   eco_vt: late clock gate registers.register_gate\[30\].gate.integrated_gate: enable slack -25.8 ps before the gate swaps, -17.9 ps after
   eco_vt: late clock gate registers.register_gate\[26\].gate.integrated_gate: enable slack -22.5 ps before the gate swaps, -9.5 ps after
   eco_vt: late clock gate registers.register_gate\[4\].gate.integrated_gate: enable slack -28.4 ps before the gate swaps, -13.6 ps after
   eco_vt: after the gate swaps: clk register mean 344.6 ps, latest storage clock 390.7 ps (+46.2), latest register 390.7 ps (+46.2)
   eco_vt: setup pass 1: 1221 paths under +5.0 ps, 2432 cells to SLVT, worst -50.1 ps
   eco_vt: 6 operand swaps: operand slack +8.1 to +8.1 ps, worst hold +2.8 ps (+2.8 ps before)
   eco_vt: skew pass 1: register_gate_delay_5524354 BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L for registers.register_gate[5].gate.integrated_gate/ENA: worst -50.1 to -46.6 ps, ..., kept
   eco_vt: skew pass 2: register_gate_delay_5424353 BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L for registers.register_gate[5].gate.integrated_gate/ENA: worst -46.6 to -43.6 ps, ..., kept
   eco_vt: skew pass 3: delaybuf_3_clk BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L for registers.register_gate[5].gate.integrated_gate/ENA: worst -43.6 to -40.5 ps, ..., kept
   eco_vt: useful skew by flavour: 30 buffers tried, 23 kept
   worst slack max -40.5
   worst slack min 2.8
   tns max -3272.0
   eco_vt: 2434 setup swaps; SLVT 20810 of 67678 standard cells (30.7%)

The late-gate step took the same three gates as on run 53's route, and the
latest register came 7.6 ps closer to the mean. The setup swaps stopped under
the SLVT cap. The flavour step gave register gate 5's enable, the worst
endpoint, 9.6 ps more by slowing its two delay stages and the leaf above
them. It turned down the swaps that would have cost operand slack (+8.1 to
+4.0 and +3.2 ps), one that would have made the worst slack worse, and those
that would have brought a register more than 50 ps after the mean.

Sign-off and the project's checks
---------------------------------

``make views NUM_CORES=8``, ``make targets`` and ``signoff run
signoff/history_unit.toml --record`` (02:33 to 02:55, beside the final
revision's sign-off of run 56) in the same clone. The lock check is not
applicable in a clone outside the project's place. In the checkout, with the
pending list of this record, ``signoff run --only lock`` passes for both
configurations.

.. code-block:: text

   OPEN  slack        35 of 36 items passed
   slack setup/func/SS fail -0.042829 ns (at least 0), writeback_target[6] to registers.register_gate[5].gate.integrated_gate/ENA; 362 of 15665 endpoints miss, by 4.054 ns in all
   slack output_setup/func/SS pass 0.010453 ns (at least 0), registers.slice[49].bit_slice.word[21].value$_DFF_P_/QN to operand_data[113]
   slack hold/func/FF pass 0.002829 ns (at least 0), registers.operand_line[101]$_SDFFE_PP0P_/QN to registers.operand_line[102]$_SDFFE_PP0P_/SI
   clocks port_skew/func/SS/clk pass 0.045239 ns (at most 0.0588), registers.slice[31].bit_slice.word[30].value$_DFF_P_/CLK at 0.364, mean 0.3187; 0 of 3790 port registers over
   clocks port_skew/func/TT/clk pass 0.04316 ns (at most 0.0588)
   clocks port_skew/func/FF/clk pass 0.04489 ns (at most 0.0588)
   SIGNOFF OPEN history_unit-base (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at TT and FF is +63.9 and +89.6 ps. Hold is +14.7, +7.9 and +2.8 ps at
SS, TT and FF. IR drop is 2.08% (VDD) and 1.94% (VSS), the wire 860.8 mm, and
the power on the workload at TT 77.68 mW. ``make targets``: SLVT 30.7%
(limit 32%), operand read margin +10.5 ps (limit 40 ps, run 53: +3.1 ps),
register-file clock leaves 358.7 ps mean. Four-state reset, scan shift (7 x
1,009 + 280 flops), starting utilization 44.1% and the targets check's bad
input all pass.

Against run 53, the port-register skew at SS fell from 60.8 to 45.2 ps and
now passes. Setup at SS went from -52.1 to -42.8 ps (TNS -3.74 to -4.05 ns,
395 to 362 endpoints), and the operand read margin from +3.1 to +10.5 ps. The
worst path is the same: the writeback target decode into register gate 5's
enable. Against run 37 (-9.2 ps, +23.1 ps, the RTL before commit 9c3b16f),
this build is still 33.6 ps short on setup and 12.6 ps short on the operand
read margin.

A global-routing stage of the base with the final revision's settings
(resistance-aware routing of the critical nets, the repair over the fitted
wire RC) was started from run 53's tree in a copy of the clone. It read
-55.6 ps before its repair, over the fitted estimate. The memory guard
stopped it in the repair at 02:37, while the two sign-offs ran, and it was
not run again.
