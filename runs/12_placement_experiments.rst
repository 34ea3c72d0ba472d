Runs 12 and 13: fanout limit and fixed clock gates on run 11's placement
========================================================================

Both runs restarted from run 11's global placement (``3_3_place_gp.odb``, commit
d469d2d) in a build folder of their own, at 3 threads, and went through
resizing, detailed placement and the tree. Run 12 also went through global
routing. Each tried one change that run 10's paths pointed to. Neither change
was kept.

Run 12: fanout limit of 24
--------------------------

Run 10's worst setup path and its 90 slew misses were on the loads of one
operand select net with 65 loads, whose routed wire added 169 ps. Run 12 gave
repair a fanout limit (``set_max_fanout 24`` in the flow's constraints).
Resizing then split 596 nets with 909 buffers. The tree step's repair ended
1.7 ps short, against 0.1 ps to spare in run 11. Over global-routing
estimates, with the constraints read after the tree, it was worse than run 11:

.. code-block:: text

                          run 11      run 12
   worst setup (ps)       -228.0      -414.9
   setup TNS (ps)       -22254.5    -58478.2
   worst hold (ps)         -17.6       -28.9
   worst slew (ps)         793.6       967.4   (limit 320)

The slews that global routing shows come from long routes rather than from
fanout. In run 11 a BUFx5 that repair placed 65 to 80 um from its 18 loads
drives a net whose global route is 281 um long (132 um of it on M3), against
109 um estimated at placement, and the slew at its loads is 599 ps. The limit
is not kept.

Run 13: clock gates fixed beside their enable drivers
-----------------------------------------------------

The plan puts each register-file clock gate beside its word-line driver.
Global placement does so (every gate within 2.4 um of its enable driver in
run 11), but the tree builder then moves each gate to the middle of its
registers: run 11's walk gate went from (69.4, 148.7) to (48.4, 79.4) um, 90
um from the OR3 that drives its enable. The tree builder leaves a fixed gate
where it is, so run 13 set all 49 gates FIRM before the tree and PLACED after
it.

.. code-block:: text

                                          run 11     run 13
   mean register arrival, late (ps)        362.9      478.9
   register-file branches (ps)          380 to 407  499 to 524
   setup after the tree's repair (ps)       +0.1      -10.4
   hold buffers                             2,443      2,733

With the gates fixed, each gated tree starts from the gate and reaches
registers that span the register file, so the whole tree was balanced
116 ps later. The gates therefore stay where the tree builder puts them, and
the enables keep the two delay stages ahead of each register-file gate. The
plan's placement of the gates is not met, as listed in the README.
