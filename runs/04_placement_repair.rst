Run 04: SLVT cones and setup repair at placement
================================================

RTL of commit a9fdea3 (no reset on data registers), flow of commit f21ed6f
(``vt_cones.tcl`` and the repair in ``place.tcl``), ``make place`` at 6
threads. Timing at SS in ``func``, ideal clocks, with scan
flops, clock gates, 5% derates and 35 ps uncertainty.

Result
------

.. table:: Worst setup slack by group at placement (ps)

   ======================  ==========  ==================  ==================
   Group                   Run 03      Same netlist,       Run 04
                                       flow changes only
   ======================  ==========  ==================  ==================
   capture registers D     -77.7       +10.6               +33.0
   register-file D         -57.8       +5.1                +24.7
   operand select D        -18.8       +5.6                +5.7
   ``operand_data``        +7.5        +12.0               +45.2
   queue payload D         +24.7       +34.7               +43.5
   worst, TNS              -77.7       +5.1, 0             +5.7, 0
   ======================  ==========  ==================  ==================

.. code-block:: text

   operand_data[145] (output)            376.00  330.79   45.21 (MET)
   registers.operand_line[116]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1117.25 1111.51 5.74 (MET)
   worst slack max 5.7
   worst slack min 11.2
   tns max 0.0

SLVT rose from 11.1% to 27.0% of the cells (limit 32%), utilization stayed at
47.7%, and the cell count fell from 62,973 to 60,167 with the reset gates
gone. Repair resized 35 cells and added no buffer.

Diagnosis and fix
-----------------

The capture read and the register-file write are the same kind of path as
the operand read: a late input, a decode, a 32:1 tree or a 4:1 select and a
wire across the array. All three cones now start in SLVT, except the single
gate at each stored bit, which keeps the share under 32%. The repair runs at
the end of placement with the operand outputs held 40 ps inside their budget,
which the final revision's read checks will use. The slowest paths left run
from ``operand_select_valid`` through the LVT enable buffers of the eight
select copies (+5.7 ps).

Not checked here: timing with a built tree (run 05), hold at FF, routing.
