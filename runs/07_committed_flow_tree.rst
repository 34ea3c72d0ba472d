Run 07: the committed flow through the tree
===========================================

RTL of commit a9fdea3 and the flow as committed at efa117c (scan chains
ordered by clock net, setup repair at the end of placement, SLVT cones), run
from an empty work folder with ``make cts`` at 6 threads. It checks that the
committed files rebuild runs 04 and 05 and gives the tree figures that the
next routing run starts from.

.. table:: Placement and tree at SS, ``func``

   =====================================  =================  ================
   Figure                                 Placement          After the tree
   =====================================  =================  ================
   worst setup slack                      +5.0 ps            -11.2 ps (18 endpoints)
   setup TNS                              0                  -4.2 ns at the start
                                                             of the last repair
   worst hold slack                       +11.6 ps           met (repair margin 10 ps)
   ``operand_data`` margin                +45.3 ps           +16.8 ps
   hold buffers                           \-                 6,306
   SLVT share                             \-                 25.1%
   core utilization                       \-                 51.4%
   =====================================  =================  ================

.. code-block:: text

   FAIL    operand read margin +16.8 ps (registers.slice[61].bit_slice.word[16].value$_DFF_P_/QN
           to operand_data[253]), limit +40.0 ps
   figure  insertion delay of clk 408.2 min, 449.7 mean, 523.5 max ps over 7075 register clock pins
   figure  port register skew of clk 111.8 ps (411.7 to 523.5, mean 452.5, 71.0 ps off the mean at most)
   figure  hold buffers 6306, buffers 17189 in all

The floorplan check passed with eight chains (1,009 flops on each core chain,
280 on chain 7).

Diagnosis
---------

The operand margin that placement shows is lost at the tree. The worst paths
start at register-file storage flops, whose clocks come through the 32
register gates and arrive up to 71 ps after the mean arrival that the output
budget counts from; the same spread is what signoff's clocks check will judge
at the port registers. The next run has to balance the gated branches against
the ungated ones (or give the register gates an earlier tap), then repair the
operand outputs with the budget that placement used.
