Run 38: the final revision with parity clock gates of its own, to global routing
================================================================================

The final revision's register-file clocks missed design review V13 in runs 29
and 35: the leaves came 46.7 ps later than the base's against 25 ps, and
111 clock pins were over the 60 ps slew limit at TT. Run 27 traced both to
the placement of the register file, whose flops spread 54 um wide per
register, and to one more balance level above the gates. The specification
names separate parity clock gates as the fallback for V13, and six placement
and tree attempts (runs 27 and 34) had not tried it.

Change
------

The final revision's patch gives the eight parity slices 32 clock gates of
their own (``registers.parity_gate[i]``), each on its register's enable and
``scan_enable``, so each data gate keeps its 64 flops and each parity gate
drives the register's eight parity flops. Synthesis keeps them apart: the
final netlist has 81 clock gates, and ``make utilization`` reads 47.0%
(47.2% before). The tree stage gives the parity gates the same two delay
stages as the data gates, since they share the enables, and stops unless the
final revision has exactly 32 of them (it stops on run 27's placed netlist,
which has none). The bench, coverage and mutants pass with the change
(``signoff run --only lock,design,bench,coverage,mutants``).

``make grt VARIANT=final NUM_CORES=6`` ran in a clone of commit c2815cb with
the change, beside run 36. The tree databases were read with the script of
run 27 (slow corner, placement estimates, clock wires at M5's resistance).

Attempt 1: the tree's non-default rule on every gated trunk
-----------------------------------------------------------

The tree stage came out as the base's. Global routing did not converge:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:clknet_0_registers.register_gate\[15\].gate.gated_clk net:clknet_0_registers.parity_gate\[14\].gate.gated_clk
       comment: capacity:15 usage:202 overflow:187
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_registers.register_gate\[24\].gate.gated_clk

The congestion reports held 566, 296, 93 and 74 violations at extra
iterations 5 to 20, then 741 at 25. After its 30 iterations the router took
the rule off one trunk at a time (13 of them) and started again, as in run
34. All 64 gates stand within a box of 10 x 16 um at the array's middle
(x = 88 to 98 um, y = 83 to 99 um), beside the enable decode, and every one of
their trunks carried the tree's double-spacing rule out of that box. The run
was stopped.

Attempt 2: the parity subtrees at default width and spacing
-----------------------------------------------------------

A parity gate drives eight flops, so its subtree needs no wide wires. The tree
stage now takes the rule off the parity subtrees' 64 nets after the tree is
built (``flow/clock_taps.tcl``), and the data gates keep it. Global routing
then converged after 16 extra iterations with no overflow.

.. table:: Tree stage and global routing, final revision against the base (SS)

   ========================================  ===============  ===============  ===============
   Figure                                    Base, run 26     Final, run 27    Final, run 38
   ========================================  ===============  ===============  ===============
   flops on each data gate                   64               72               64
   register-file branches after the delays   380.3 to 402.9   438.7 to 450.8   383.4 to 400.9
   storage clocks, mean and latest (ps)      385.5, 411.2     446.7, 480.6     404.1, 428.9
   parity clocks, mean and latest (ps)       \-               \-               408.3, 424.1
   worst storage clock slew (ps)             34.4             86.0             34.9
   setup after the tree's repair             +0.0 ps          -64.6 ps         -17.1 ps
   failing endpoints after that repair       0                1,465            4
   global route wire length                  1,005.6 mm       1,144.1 mm       1,057.4 mm
   setup before the global-route repair      -464.3 ps        -160.8 ps        -68.0 ps
   setup, TNS after that repair              -26.9, -2.94 ns  -51.9, -13.24 ns -41.4, -0.51 ns
   hold after that repair                    +6.0 ps          +9.0 ps          +2.2 ps
   ========================================  ===============  ===============  ===============

The data slices' clocks now average 18.6 ps later than the base's over
placement estimates, inside V13's 25 ps, against 61.2 ps with shared gates,
and the storage clock slew is the base's. The parity leaves arrive 4.2 ps after
the data leaves on average. Setup at global routing is 10.5 ps better than run
27's and the failing paths' total 26 times smaller. The worst path after the
repair is a select path into ``registers.operand_line[23]``.

What was not done
-----------------

The detailed route, ECO stage and sign-off of this revision were not run to
the end. A detailed route at 10 threads started on this global route at
21:50, beside the base's release run and a check of ``make ci``; it was
given to the out-of-memory killer first on purpose, and the kernel stopped it
at 22:18 in its first pass, at 27.9 GB. A second detailed route at 12
threads, started at 22:19 with nothing heavy beside it, ended with no
violation in 1 h 52 min at a 33.9 GB peak
(``[INFO DRT-0199] Number of violations = 0.``). Its ECO stage, views and
sign-off were not run. V13 is therefore judged at the tree stage only,
and the final revision's routed figures are still run 35's, with shared
gates. The enables' setup against the parity gates, hold at the writing edge
and hold on the scan paths between parity and data flops (design review W1,
W2 and W8) are open until that route is signed off.
