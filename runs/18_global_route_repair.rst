Run 18: repair over the global routes (global routing only)
===========================================================

Run 17 (and runs 11 and 14 before it) read +0.1 ps of setup after the tree's
repair over placement estimates and -228.0 ps over the global routes; the
detailed route then signs off at -226.0 ps after the threshold-voltage ECO.
So the miss is made by the global router's detours of the register file's
write-enable decode nets, after the flow's last buffering repair.

Fix: ``flow/grt_repair.tcl``, hooked as ``POST_GLOBAL_ROUTE_TCL``. It reads
the constraints again, repairs slew and capacitance with a 10% margin, then
setup (operand outputs held 40 ps short of their budget, as after the tree)
and hold at the flow's 10 ps margin, over global-routing estimates; each step
is legalised inside an incremental global route of the nets that it changes.

Run 18 took run 14's tree database (``4_cts.odb``, the same flow as run 17 up
to the tree) through the global-routing stage with the hook, at 4 threads
(``make do-5_1_grt`` in a work folder of its own). It was not detailed-routed
or signed off: run 17's detailed route held 35 GB of the machine's 47 at the
time.

.. code-block:: text

   grt repair: before repair (global-routing estimates)
   worst slack max -228.0
   worst slack min -17.6
   tns max -22254.5
   [INFO RSZ-0038] Inserted 138 buffers in 89 nets.
   [INFO RSZ-0051] Resized 1187 instances: 499 up, 0 up match, 0 down, 688 VT
   Took 1290 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -verbose
   [INFO RSZ-0032] Inserted 5 hold buffers.
   grt repair: after repair (global-routing estimates)
   worst slack max -13.4
   worst slack min 6.6
   tns max -275.8
   Took 1838 seconds: source .../grt_repair.tcl

After the repair no pin missed the slew or capacitance limit over the
global-routing estimates (the check listed none), legalisation placed every
cell (largest move 32.1 um), and the stage took 82 minutes in all (pin access
9, global route 41, the hook 31). Commit of this record hooks the stage into
the flow. Open: its detailed route and sign-off have not run; the detailed
route may move setup by some ps either way (run 15: -228.0 ps at global route,
-231.1 ps signed off).
