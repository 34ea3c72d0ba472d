Run 21: designed word-line drivers (global routing only, not adopted)
=====================================================================

The write-path miss of runs 16 and 17 is on the register file's write select
lines, which reach one gate in each of the 64 slices and were left to
placement repair. The trial built a driver structure into the flow by query,
after global placement: the buffers that placement had put on the 256 write
and capture lines were removed (2,208), and one BUFx2 driver was inserted for
each line and each group of eight slices (2,048), at the middle of its loads.
The trunks were held to M5 to M7 by marking them as clock nets for the global
router, whose clock layer range was set to M5-M7; this OpenROAD has no
per-net layer range, and a non-default rule sets widths and spacings only.
The track budget of the register-file column is derived in the specification
(Floorplan, Register-file wiring).

The slices are not in one column. In run 19's placement the storage flops lie
between x = 73.5 and 113.1 um in two columns about 25 um apart, a slice spans
13.8 um of height at the median, and 6 of the 64 slices lie more than eight
places out of bit order. Groups were therefore made by placed height within
each slice column. A first attempt (A) grouped by height alone, so that each
group crossed both columns; it was stopped during global routing with 1,283
overflowing cells at iteration 25, where run 19 had 22.

.. table:: Run 19's flow against the trial (B), same RTL and settings, 6 threads

   ==============================================  ====================  ====================
   Figure                                          Run 19                Run 21 (B)
   ==============================================  ====================  ====================
   after the tree: setup, hold, TNS (placement)    -0.8, +9.3, -2.5 ps   -8.5, +7.7, -34.6 ps
   global routing, overflow                        16:56, 0              17:21, 0
   wire length (global routes)                     1,003,837 um          1,080,388 um
   M5, M6, M7 usage                                55.7, 31.6, 27.8%     58.9, 39.2, 36.6%
   word-line wire (guides)                         141 mm                207 mm
   before the repair: setup, hold, TNS             -205.4, -32.7 ps,     -467.1, -42.0 ps,
                                                   -29.9 ns              -134.6 ns
   after the setup repair                          -39.2 ps              -32.4 ps
   after the repair hook                           -26.4 ps, +6.1 ps     not reached
   ==============================================  ====================  ====================

The trial failed at the end of the repair hook: the last incremental global
route stopped with ``GRT-0116`` (congestion) after the hold repair, so no
global-routing database was written. Each trunk ran about 355 um to reach
drivers in both columns, placement repair put 838 buffers back on the trunks,
and the worst slews before the repair (up to 1,291 ps) were at the group
drivers' inputs. The structure is not part of the flow. It needs the slices
held in one column in bit order first, for example by a placement region,
which is the next attempt. The split of each register's clock gate by byte was
prepared for the same trial but not run.
