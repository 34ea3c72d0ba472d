Run 01: first synthesis and placement
=====================================

Commit ed5283a (RTL of commit 54fbec2, ``HISTORY_DEPTH`` 256), ``make place``
then ``make cts`` at 8 threads. Timing by ``scripts/report_timing.tcl`` at SS
in the ``func`` mode, ideal clocks at placement and propagated after the tree.

Result
------

Synthesis gave 64,493 cells (6,894 DFFHQNx1, 48 ICGx1 and the 12 SRAMs),
10,924 um2 with 2,809 um2 of SRAMs. At 44% the core came out at
124.90 x 199.53 um. Placement reached 45.9% utilization with SLVT on 0.6% of
the cells, and the tree added 4,099 hold buffers (48.9%).

Setup missed by 219 ps at placement, on every register-file flop:

.. code-block:: text

   Startpoint: writeback_tag[2] (input port clocked by clk)
   Endpoint: registers.slice[39].bit_slice.word[11].value$_DFF_P_
        590.0  590.0 v input external delay
   ...  34.0  757.7 v _072578_/Y (MAJx2_ASAP7_75t_L)
   ...  34.5  826.0 v _072580_/Y (MAJx2_ASAP7_75t_L)
   ...  35.1  895.3 v _072582_/Y (MAJx2_ASAP7_75t_L)
   ...  33.1  928.4 v _072584_/Y (XNOR2x2_ASAP7_75t_L)
   ...  77.3 1342.7 ^ _110968_/Y (AO221x1_ASAP7_75t_L)
                                  -218.9   slack (VIOLATED)

   operand_data[204] (output)            376.00  391.30  -15.30 (VIOLATED)

Diagnosis
---------

The walk unit's drop decision compared each writeback tag with the flush
point. Synthesis runs without ABC, so the comparison became a ripple chain of
MAJ cells, about 390 ps of the 551 ps that a writeback has. The decision then
gated the write-data select of all 2,048 register-file flops, so repair had
no single net to fix. After the tree the same inputs missed at the register
clock-gate enables (-195 ps) and the overflow queue's payload gate enables
missed by 88 ps, since a gate's enable is due earlier than a flop's D by the
gated branch's insertion delay. The operand outputs missed by 9 to 21 ps.

Fix
---

Commit 171e530 stores the flush boundaries as registered compare tables, so
the late tag only selects table entries, and takes the drop out of the data
select (it stays in the clock-gate enable). The queue's payload gates now open
from registered state. At synthesis, without placement, the register D paths
showed +101 ps and the gate enables +31 ps. Run 02 measures them placed.

.. table:: Before and after (SS, setup)

   ==============================  ==========  =============================
   Path                            Run 01      After 171e530 (synthesis)
   ==============================  ==========  =============================
   writeback to register D         -219 ps     +101 ps
   writeback to gate enable        -195 ps     +31 ps (ideal clock)
   queue payload gate enable       -88 ps      +544 ps (ideal clock)
   operand_data                    -15 ps      not changed
   ==============================  ==========  =============================

Not checked in this run: hold at FF, routing, and scan (flops were not yet
swapped for scan flops).
