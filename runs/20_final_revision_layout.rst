Run 20: final revision, first layout to global routing
======================================================

``make grt VARIANT=final NUM_CORES=6`` in a fresh clone of commit 167fbaf:
the base's sources with ``eco/final/parity.patch`` applied, through the
base's flow, outline, pins, macro placement and grid, with the scan order by
location inside each register-file register (new at that commit). The
detailed route was then started with ``make views VARIANT=final
NUM_CORES=10`` and was killed by the kernel (signal 9) at 80% of its first
pass, at 28.2 GB, while run 19's sign-off and two global-routing trials held
the rest of the machine's 47 GB. It has not been run again, so the final
revision has no routed database yet.

Checks on the placed database:

.. code-block:: text

   65177 cells, 8678.7 um2 of cells and 2809.0 um2 of macros in a core of 24320.2 um2
   pass  starting utilization 47.2%, at most 48%
   pass  12 macros in the same places
   pass  VDD grid: 34143 shapes in the base, 0 missing and 0 added
   pass  VSS grid: 34315 shapes in the base, 0 missing and 0 added
   pass  989 pins identical in edge, order, layer, position and shape
   floorplan check passed
   scan: chain 0 has 1087 flops ... chain 7 has 350 flops

The floorplan and pin-order comparisons ran against run 19's placed
database and ``doc/pin_order.csv``.

.. table:: Final revision (run 20) against the base (run 19) to global routing

   ==========================================  ====================  ====================
   Figure                                      Run 19 (base)         Run 20 (final)
   ==========================================  ====================  ====================
   setup after placement's repair              +5.6 ps               -22.7 ps
   mean register clock arrival after the tree  362.9 ps              406.3 ps
   global routing, extra iterations            16:56, 70             3:40, 11
   wire length (global routes)                 1,003,837 um          1,144,072 um
   before the repair: setup, hold, TNS         -205.4, -32.7 ps,     -160.8, -24.8 ps,
                                               -29.9 ns              -68.6 ns
   after the repair: setup, hold, TNS          -26.4, +6.1 ps,       -46.3, +9.8 ps,
                                               -0.17 ns              -12.2 ns
   global-routing stage                        35.5 min              24.0 min
   ==========================================  ====================  ====================

The global router needed 11 extra iterations where the base needed 70. The
final revision has 8.8% more cells and a scan order by location, and the worst
slews before the repair were no longer on scan inputs (530 ps on a gate input,
against 797 ps on a register-file scan input in run 19), which points to the
scan order as the cause of much of the base's congestion; run 23 takes the
same order through the base. The final revision's worst setup endpoint after
the repair is a register clock gate's enable
(``registers.register_gate[15].gate.integrated_gate/ENA``): each gate now
drives 72 flops, and the tree put the register file 43 ps later than in the
base. Its closure is open.
