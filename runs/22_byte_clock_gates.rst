Run 22: a register clock gate per byte (global routing only, not adopted)
=========================================================================

In runs 17 and 19 a register-file storage clock passes two delay buffers, the
register's clock gate and three buffer levels, and arrives late against the
mean (run 19: 406 ps against 331 ps at SS). Each of the 32 gates drives 64
flops over the whole array. The trial split each gate into eight, one per
register and byte (256 gates), each meant to sit beside its eight slices with
its enable met without delay stages. It changed ``rtl/register_file.sv`` in a
work copy only (the RTL stays frozen), expected 256 gates in
``flow/clock_taps.tcl``, and dropped the two delay stages in ``flow/cts.tcl``.
It ran the flow of run 19 (commit 6988534) to global routing at 4 threads.

.. table:: Run 19 against the byte gates (run 22), same flow

   ==========================================  ====================  ====================
   Figure                                      Run 19                Run 22
   ==========================================  ====================  ====================
   register-file branches after the tree       380.2 to 406.6 ps     389.0 to 456.0 ps
   mean register clock arrival                 362.9 ps              435.1 ps
   setup after the tree's repair               +0.1 ps               -20.2 ps
   tree stage repair                           221 s                 1,080 s
   global routing                              16:56                 14:42
   before the repair at global routing         -205.4 ps, hold       -612.7 ps, hold
                                               -32.7 ps, -29.9 ns    -71.6 ps, -82.8 ns
   ==========================================  ====================  ====================

The eight times larger number of gates put the whole tree 72 ps later and
spread the register-file branches over 67 ps instead of 26 ps, and the
design over the global routes missed by three times run 19's figure before the
repair. The run was stopped there. The split is not adopted; the lateness of
the storage clocks is still open (pending, port-register skew).
