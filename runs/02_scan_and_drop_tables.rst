Run 02: scan flops in, writeback drop by compare tables
=======================================================

RTL of commit 7af5571 (``HISTORY_DEPTH`` 192, drop decided by registered
compare tables), flow of commit d032043 with scan flops swapped in after the
floorplan and eight chains stitched after global placement. ``make place`` at
8 threads, timing at SS in ``func`` before any repair, ideal clocks.

Result
------

Worst slack -105.5 ps, TNS -34.2 ns. The register-file D paths improved to
-68.2 ps (1,440 failing), but the register clock-gate enables now missed by
105.5 ps:

.. code-block:: text

   Startpoint: writeback_tag[13] (input port clocked by clk)
   Endpoint: registers.register_gate[31].gate.integrated_gate
        590.0  590.0 ^ input external delay
    12  27.0  178.4   66.7  661.1 ^ input1344/Y (BUFx2_ASAP7_75t_L)
    12  10.0   31.6  102.5  763.6 ^ place25459/Y (BUFx6f_ASAP7_75t_L)
   ...                   1208.9 v registers.register_gate[31].gate.integrated_gate/ENA
                           -105.5   slack (VIOLATED)

Diagnosis
---------

Each tag bit fanned out to twelve table selectors, so its input buffer alone
took 67 ps with a 178 ps slew, and the lookup and compare added about 190 ps
ahead of the enable logic. No restructuring of the compare helps as long as
the late tag decides each write enable.

Fix
---

Commit 90800c2 drops writebacks only during a walk that a fault started, from
one registered flag: a fault undoes every slot in the window, and core rule 7
keeps a redirect's undone slots free of writebacks after its cycle (design
review T15). The writeback target is decoded once for write and capture, and
the operand selects got eight copies. Run 03 measures it.
