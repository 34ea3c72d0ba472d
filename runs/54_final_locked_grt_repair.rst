Run 54: the final revision's global routes repaired with a locked legaliser, and its route
==========================================================================================

Run 53 left the final revision's tree of commit 9c3b16f at -100.2 ps after
the global-routing stage (-107.4 ps over the saved database's global routes,
TNS -17.1 ns, 15 pins over the slew limit). The stage's own count shows where
the loss comes from. Its setup repair ended at -30.5 ps, and after the hold
repair the legaliser moved cells by up to 32.7 um (8,466 um in all). The
moved nets were then routed again, and the worst path picked up a node of
placement's buffer tree on the target decode, whose wire had grown from
31.5 fF to 55.8 fF.

A probe script on the saved database (not committed) ran the stage's setup repair
once more, on the worst 20% of the failing endpoints, with the operand outputs
held 25 ps short as the stage holds them, and then the hold repair. Before it
legalised, it locked every cell that kept its master and place, so that only
new and resized cells could move, and placed them again afterwards. The
global routes of the changed nets were then made again incrementally. Runs 40
to 42 had tried further repair passes with the stage's own legaliser, which
moves every cell, and their gain had not survived routing. Here the
legaliser moved cells by 5.6 um at most (200 um in all), and the probe read
-40.3 ps, TNS -2.25 ns, with no pin over the slew limit.

Commit c02cda7 makes this a step of the flow. ``flow/grt_locked_repair.tcl``
runs after the stage in ``make grt``, reads the stage's result as
``5_1_grt_stage.odb``, and writes ``5_1_grt.odb`` for the detailed route. Run
on the final revision's database of run 53, at 4 threads, from 16:31 to
16:55, it gave the probe's figures to the tenth of a picosecond:

.. code-block:: text

   grt locked repair: before the repair (global-routing estimates)
   worst slack max -107.4
   worst slack min 1.0
   tns max -17071.1
   grt locked repair: 15 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0099] Repairing 512 out of 2562 (20.00%) violating endpoints...
   final | 0 | 986 | 148 | 33 | 93 | +0.2% | -28.453 | -4329.8 | -314.2 | 1214 | registers.register_gate\[6\].gate.integrated_gate/ENA
   [INFO RSZ-0032] Inserted 8 hold buffers.
   grt locked repair: 69965 cells locked, 4740 free
   max displacement            5.6 u
   grt locked repair: after the repair (global-routing estimates)
   worst slack max -40.3
   worst slack min 10.0
   tns max -2250.4
   grt locked repair: 0 pins over the slew limit, 0 over the capacitance limit

The repair's own count was -28.5 ps. The locked legaliser and the new global
routes cost another 11.9 ps, against about 70 ps with the stage's legaliser.
The worst paths now run from ``writeback_valid[0]`` to the enables of
register gates 6 and 30 and of the walk's stage gate (-40.3, -36.8 and
-33.9 ps). The input delay counts from the mean clock arrival of the
registers (438.8 ps), but the gate's clock comes at 226.4 ps, since a clock
gate sits at the head of its branch. The gate's LVT setup time takes another
54.1 ps. The base's global routes of run 53 miss on the same kind of
endpoint.

The base's route of run 53 was made before this step, so ``make`` at this
commit would run the step on the base too. That has not been done.

The detailed route
------------------

``make route VARIANT=final NUM_CORES=11`` in the same clone took that
database through the detailed route from 17:14 to 19:38 (2 h 24 min), with a
peak of 34.4 GB. The router's reports read 35,358, 9,423, 8,535, 460, 46, 12,
7, 3, 3 and 0 violations, for 916.5 mm of wire and 1,165,673 vias. Over the
ECO stage's extraction of the routed original (``flow/eco_extract.tcl``, then
a timing session that reads the parasitics as ``flow/eco_parasitics.tcl``
does), it reads:

.. code-block:: text

   worst slack max -17.8
   worst slack min -2.9
   tns max -379.4
   registers.slice[46].bit_slice.word[26].value$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1456.7 1474.4  -17.8 (VIOLATED)
   crossbar.held_data[96]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1441.1 1455.9  -14.8 (VIOLATED)
   walk.stage_gate.integrated_gate/ENA (ICGx1_ASAP7_75t_L) 1224.1 1236.4  -12.3 (VIOLATED)
   registers.register_gate[6].gate.integrated_gate/ENA (ICGx1_ASAP7_75t_L) 1286.9 1298.0  -11.0 (VIOLATED)

The route gained 22.5 ps on the global routes' -40.3 ps. For comparison,
run 50's route of the RTL before commit 9c3b16f read -14.3 ps after the ECO
stage's swaps.

The ECO stage
-------------

``make eco VARIANT=final NUM_CORES=11`` started at 19:52 on that route,
beside the base's sign-off of run 53. Its slew and hold session read:

.. code-block:: text

   eco_slew: before repair (extracted parasitics)
   worst slack max -17.8
   worst slack min -2.9
   tns max -379.4
   eco_skew: 63 registers end setup paths under 0.0 ps; clk register mean 378.1 ps
   eco_skew: 5 registers taken; left out: 32 that would come more than 30.0 ps after the mean, 26 for their outgoing paths, 0 for hold at their data pin, 0 not on a clock net
   eco_skew: with the 5 buffers worst -17.8 ps, TNS -359.2 ps; without them worst -17.8 ps, TNS -392.6 ps: not kept
   [INFO RSZ-0032] Inserted 200 hold buffers.
   eco_slew: 200 cells added, 0 resized; 398 nets changed lose their wires and are routed again

The five registers taken were not on the worst path, so the worst slack
stayed the same with their buffers, and the step, which keeps buffers only
where both the worst slack and the TNS improve, kept none. The new route of
the 398 nets read 4,907 and 950 violations in its first two passes and then
stopped, 34 minutes in, on a pin without an access point (``DRT-1231`` on
``registers.operand_line[608]``'s scan input, net ``_003127_``). The second
attempt, with that net's wires taken out too, ran from 20:30 to 21:33 and
ended with 0 violations. The threshold-voltage swaps then read:

.. code-block:: text

   eco_vt: setup pass 1: 154 paths under +5.0 ps, 330 cells to SLVT, worst -9.7 ps
   eco_vt: after the setup swaps
   worst slack max -9.7
   worst slack min 5.3
   tns max -70.9
   eco_vt: 330 setup swaps; SLVT 19633 of 70957 standard cells (27.7%)

The views and sign-off of this database have not run.
