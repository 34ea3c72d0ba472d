Run 61: the base with the final revision's global-routing settings
==================================================================

Runs 55 and 60 lose about 35 ps between the base's global-routing stage and
its route. The stage reads -31.1 ps over the kit's RC, and the routed
database reads -65.7 ps over the extraction. The final revision's stage
settings did better in run 54. There, resistance-aware routing of the 10% most
critical nets and the repair over the RC fitted to run 19's extraction
(``flow/wire_rc_routed.tcl``) took the final revision from -40.3 ps over the
stage to -17.8 ps routed. On the base they had reached only the stage
(run 51, of the RTL before commit 9c3b16f).

Run 61 is run 53's tree of the base (one ``make signoff NUM_CORES=11`` of a
clean clone of commit 9c3b16f), in a copy of run 55's clone. It uses the flow
files of commit 4f54992, with the three exports that ``flow/config.mk`` gives
only the final revision (``ENABLE_RESISTANCE_AWARE``, ``GLOBAL_ROUTE_ARGS``
with ``-critical_nets_percentage 10``, ``GRT_REPAIR_WIRE_RC``) given to the
base as well. From the tree on it runs ``make grt NUM_CORES=8`` (the stage
and the locked-legaliser repair), then ``make route``, ``make eco`` at 13
threads, views, ``make targets``, sign-off and the project's checks.

Global routing
--------------

The global route took 37 minutes and ended with no overflow. To clear
congestion, the router dropped the non-default rule of 23 nets behind clock
gates (``GRT-0273``): the queue entries' gated clocks and the first tree
level of register gates 1, 14, 15, 17 and 18. The stage's repair took
2 h 20 min. Setup took 14 minutes of that and hold 3 minutes; the rest went to
the slew pass and the incremental routes around it. The stage took 3 h in all
at 8 threads, against 1 h 8 min for the final revision's run 54. Peak memory
was 3.6 GB.

.. code-block:: text

   grt repair: before repair (global-routing estimates)
   worst slack max -55.6
   repair_timing -setup: final WNS -23.901 ps, 482 violations, worst registers.register_gate[17].gate.integrated_gate/ENA
   grt repair: after repair (global-routing estimates)
   worst slack max -35.2
   worst slack min 0.0
   tns max -2364.4
   grt locked repair: before the repair (global-routing estimates)
   worst slack max -26.8
   grt locked repair: 64331 cells locked, 4469 free
   grt locked repair: after the repair (global-routing estimates)
   worst slack max 3.1
   worst slack min 10.0
   tns max 0.0

These figures are over the fitted RC. Run 55's stage, over the kit's RC, ended
at -31.1 ps after the same locked-legaliser repair.

Detailed route and ECO stage
----------------------------

``make route NUM_CORES=13`` took 2 h 6 min with a peak of 36.5 GB and ended
with 0 violations (41,529 after the first iteration). Over the ECO stage's
extraction, before the ECO, the routed database reads:

.. code-block:: text

   eco_slew: before repair (extracted parasitics)
   worst slack max -27.7
   worst slack min 5.0
   tns max -1062.1
   eco_slew: 0 pins over the slew limit, 0 over the capacitance limit

Run 55 read -65.7 ps (TNS -9.50 ns) at the same point, and run 26 (the RTL
before commit 9c3b16f, the stock global route) read -18.1 ps. Between the
locked-legaliser repair and the route, the loss is 30.8 ps over the fitted
RC, against 34.6 ps over the kit's RC in run 55. The stage's estimate was
better to begin with (+3.1 against -31.1 ps).

The useful-skew step took 75 of the 121 registers that end setup misses.
It left out 44 that would then come more than 30 ps after the mean, and 2 for
their outgoing paths. The 75 are 55 read lines (``registers.operand_line``)
and 20 of the crossbar's held data:

.. code-block:: text

   eco_skew: with the 75 buffers worst -15.1 ps, TNS -389.2 ps; without them worst -38.2 ps, TNS -1417.2 ps: kept

The new route of the 104 changed nets began at 09:37. It is the tree's leaf
nets, with the new buffers. It took 1 h 33 min and ended with 0 violations
(2,033, 458, 369, 55 and 27 after the first five iterations). Over the
extraction of the new route, the threshold-voltage session then reads
(commit 4f54992, ``ECO_EARLY_STORAGE = operand``):

.. code-block:: text

   eco_vt: after the setup swaps
   worst slack max -18.7
   worst slack min -5.3
   eco_vt: useful skew by flavour: 7 buffers tried, 5 kept
   eco_vt: before the early clocks, the constraints read again
   worst slack max -11.9
   eco_vt: early storage clocks: 44 trials, 54 cells to SLVT, storage mean 357.7 ps, operand +28.4 ps
   eco_vt: early clocks: 56 trials, 61 cells to SLVT, operand +35.2 ps
   eco_vt: after the early storage clocks
   worst slack max -8.8
   worst slack min -5.3
   tns max -11.4
   eco_vt: 509 setup swaps; SLVT 18493 of 64927 standard cells (28.5%)

The ECO stage ended at 11:25. Against run 60's session (-40.5 ps, TNS
-3.28 ns, operand +14.0 ps), the session reads -8.8 ps of setup with a TNS of
-11.4 ps. It also reads +35.2 ps on the operand outputs. Hold reads -5.3 ps
at FF: the new route took it from +5.0 to -1.6 ps, and the setup swaps took
it to -5.3 ps. This session swaps for setup only, and nothing repairs hold
after it. Views, ``make targets`` and ``signoff run signoff/history_unit.toml
--record`` followed (sign-off ended 11:54):

.. code-block:: text

   FAIL    operand read margin +35.9 ps (registers.operand_line[918]$_SDFFE_PP0P_/QN to operand_data[59]), limit +40.0 ps
   figure  register-file clock leaves 332.6 min, 357.5 mean, 392.4 max ps over 2048 pins
   fail hold/func/TT: -0.002446 ns (at least 0), registers.operand_line[187]$_SDFFE_PP0P_/QN to registers.operand_line[318]$_SDFFE_PP0P_/SI; 1 of 15661 endpoints miss, by 0.002446 ns in all
   fail hold/func/FF: -0.005253 ns (at least 0), registers.operand_line[187]$_SDFFE_PP0P_/QN to registers.operand_line[318]$_SDFFE_PP0P_/SI; 4 of 15661 endpoints miss, by 0.009745 ns in all
   fail setup/func/SS: -0.009475 ns (at least 0), writeback_valid[0] to registers.slice[39].bit_slice.word[25].value$_DFF_P_/D; 6 of 15665 endpoints miss, by 0.01384 ns in all
   SIGNOFF FAIL history_unit-base (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is -9.5 ps on 6 endpoints (run 37: -9.2 ps on 17), and the
operand read margin is +35.9 ps. Hold fails at TT and FF on scan connections
between read lines, the same misses that the session read, so the run does
not replace run 60 as the base's build. The project's checks did not run on
it.
