Run 05: scan chains ordered by clock net, and the SRAM clock tap tried
======================================================================

RTL of commit a9fdea3 with the synthesis and floorplan of run 04, ``make
place`` and ``make cts`` at 6 threads. Timing after the tree at SS in
``func``, propagated clocks; the fast corner was read in a second session.

Cause
-----

Run 04's tree step inserted 7,774 hold buffers by the repair log (9,346 counted
in the database), and 2,413 of them drove scan inputs. Chains were stitched by
location alone, so neighbours in a chain sat behind different clock gates:
each register-file register has its own gate whose branch spans all 64 slices,
and the tree balances gated branches only coarsely. Legalisation then failed
on hold buffers in the crowded rows beside the register file (DPL-0036).

Fix
---

``flow/scan_chains.tcl`` now groups flops by the net on their clock pin (51
groups: the ungated root, the walk stage gate, 16 queue entries, 32 registers
and ``ring_clk``), orders each group by location (a register's bits in slice
order) and chains the groups nearest end first. Clock-net changes along the
chains fell from about 3,280 to 49, and the scan wire grew from about 23 mm to
53 mm. The floorplan check still finds eight chains, 1,009 flops on each core
chain and 280 on chain 7.

.. table:: After the tree (hold buffers counted in the database)

   ====================================  ===========  ===========  ================
   Figure                                Run 04       Run 05       Run 05 with tap
   ====================================  ===========  ===========  ================
   endpoints failing hold before repair  4,791        3,197        1,612
   hold buffers                          9,346        6,306        3,823
   of which on scan inputs               2,413        755          719
   of which on SRAM pins                 373          388          70
   setup WNS / TNS, SS                   -13.5 ps     -19.2 ps     -40.7 ps
                                         / -4.2 ns    / -2.3 ns    / -26.9 ns
   hold WNS, SS / FF                     \-           +28.8 /      +31.5 /
                                                      +9.3 ps      +9.4 ps
   ====================================  ===========  ===========  ================

The third column took the 24 SRAM clock pins off the tree before it was built
and fed them afterwards from three small buffer trees tapped about 40 ps ahead
of the register leaves (the plan's early tap, review finding R11). The taps
landed 13 to 44 ps early, and the SRAM read enables then missed setup by up to
41 ps, so the tap is not adopted. Hanging the pins straight on tree nets made
them 110 to 530 ps late, because each pin loads 25 fF.

Left open: the remaining 755 scan-input hold buffers sit between flops on the
same ungated clock but on different tree leaves, and most hold buffers are now
on functional input paths (``dispatch.lane_meta`` started at -84 ps). The
SRAM tap needs its roots on separate nets and the SRAM inputs' setup recovered
before it can be adopted.
