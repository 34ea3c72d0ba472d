Run 03: writeback drop from a registered flag
=============================================

RTL of commit 90800c2, flow of commit d032043, ``make place`` at 8 threads,
timing at SS in ``func`` before any repair, ideal clocks. SLVT on the operand
read cone only (11.1% of 62,973 cells), utilization 47.7%.

Result
------

.. table:: Setup slack by group at placement (ps)

   ==============================  =========  =========  =========
   Group                           First RTL  Run 02     Run 03
   ==============================  =========  =========  =========
   register-file D                 -198.9     -68.2      -57.8
   register clock-gate enables     -163.0     -105.5     +107.8
   ``operand_data``                +20.1      -12.9      +7.5
   queue payload D                 +17.2      +33.1      +24.7
   worst                           -198.9     -105.5     -77.7
   TNS                             -307.4 ns  -34.2 ns   -12.2 ns
   ==============================  =========  =========  =========

The first column is the RTL of run 01 placed again with scan flops, so that
the three columns compare. The worst path is now the capture read:

.. code-block:: text

   Startpoint: writeback_target[19] (input port clocked by clk)
   Endpoint: crossbar.held_data[223]$_SDFF_PP0_
     4  11.3  151.4   68.2  830.7 ^ _088592_/Y (NAND2x1_ASAP7_75t_L)
    17  34.9   98.4   50.9  931.2 ^ place19248/Y (BUFx5_ASAP7_75t_L)
     1   8.3   84.6   75.9 1110.5 v _089530_/Y (OR4x1_ASAP7_75t_L)
     1   1.5   17.7   36.6 1194.7 v _089531_/Y (AND2x2_ASAP7_75t_L)
                             -77.7   slack (VIOLATED)

Hold was +31.6 ps at worst. ``signoff --early`` passed every item in both
modes, and the floorplan check found eight chains (1,009 flops on each core
chain, 280 on chain 7).

Diagnosis and fix
-----------------

The capture read ends on a synchronous-reset AND gate (37 ps) that a data
register read only under its valid bit does not need, and its 32:1 tree runs
in LVT with a long wire from the register file to the crossbar. Commit
a9fdea3 removes the reset from such data registers; the flow then puts the
capture read cone in SLVT and repairs setup at the end of placement (run 04).
