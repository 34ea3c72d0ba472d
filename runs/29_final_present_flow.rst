Run 29: the final revision routed with the present flow
=======================================================

Run 20, the final revision's only routed database until now, was placed and
globally routed at commit 167fbaf, before the repair margins over the global
routes (commit c86b881) and the ECO stage's swaps on every late clock branch
(commit 1a5ac94). Run 27 had taken the final revision's flow of commit 474bfc9
to global routing; the flow up to the ECO stage is the same at commit ab0ce5b.

Run 27's flow folder (``5_1_grt.odb``, after the repair over the global
routes: -51.9 ps, hold +9.0 ps) was copied into a fresh clone of commit
ab0ce5b with the sources dated before every result, and
``make views VARIANT=final NUM_CORES=8`` ran the detailed route, the ECO
stage, fill, GDS and the hand-off views, each timing view in a session of its
own corner. Nothing heavy ran beside the detailed route. The base's
reference for the ``[frozen]`` check, ``make targets`` and
``make revisions`` is run 28's folder. The sign-off recipe of ``make signoff``
followed: ``signoff run``, the four-state check, the scan shift check and
the scan reset check, ``make utilization``, ``make targets`` with both of its
bad-input tests, the excerpts and the picture, then ``make revisions``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33007.     (first pass, 23 minutes)
   [INFO DRT-0199]   Number of violations = 7826.
   [INFO DRT-0199]   Number of violations = 6709.
   ...
   [INFO DRT-0199]   Number of violations = 0.         (1 h 51 min from the start of the route)
   eco_vt: setup pass 3: 1415 paths under +5.0 ps, 1 cells to SLVT, worst -54.4 ps
   eco_vt: 2921 setup swaps; SLVT 21932 of 70749 standard cells (31.0%)
   SIGNOFF OPEN history_unit-final (not signed off): 28 passed; open: slack, clocks; not applicable: antenna, rebuilt, levels, faults

.. table:: The final revision, run 20 against run 29

   ====================================  ============================  ============================
   Figure                                Run 20                        Run 29
   ====================================  ============================  ============================
   setup at SS, endpoints, TNS           -55.6 ps, 936, -12.93 ns      -53.4 ps, 1,064, -14.87 ns
   setup at TT, FF                       +27.6, +57.3 ps               +32.6, +69.6 ps
   operand outputs at SS                 -4.1 ps, 1 of 344             -9.3 ps, 2 of 344
   hold at SS, TT, FF                    +27.0, +14.3, +0.05 ps        +27.7, +13.1, +3.7 ps
   setup in ``shift`` at SS              +321.7 ps                     +320.6 ps
   clock-pin slew at TT                  99.5 ps, 98 pins over         83.2 ps, 111 pins over
   port-register skew at SS, TT, FF      34.4 ps at SS                 36.0, 29.1, 29.4 ps
   signal slew, capacitance              pass                          pass
   IR drop, VDD and VSS                  2.02%, 1.95%                  2.03%, 1.95%
   power on the workload at TT           78.4 mW                       78.5 mW
   wire length, vias                     964.7 mm                      966.3 mm, 1,147,581
   cells placed, cell area               70,342                        70,749, 10,323.6 um2
   placed utilization                    54.1%                         54.5%
   SLVT share                            30.8%                         31.0%
   operand read margin                   -4.1 ps                       -9.3 ps
   register-file clock leaves (mean)     408.8 ps (+32.1 on run 25)    408.5 ps (+46.7 on run 28)
   ====================================  ============================  ============================

Run 29 figures are signoff's at commit ab0ce5b, and ``make targets`` for the
operand margin, the leaves and the SLVT share. The project's own checks: the
four-state check, the scan shift through all eight chains and the scan reset
check pass, the starting utilization is 47.2%, and each bad-input test fails
as it should; the operand read margin and the register-file leaves fail.

The present flow leaves the final revision where run 20 left it. The repair
margins over the global routes gave no better setup (run 27: -51.9 ps after
that repair, against run 20's -46.3 ps), and the ECO's swaps stopped at the
stage's SLVT cap of 31%. The clock-pin slew at TT fell from 99.5 to 83.2 ps
but now misses on 111 pins: the long leaves that run 27 traced to the spread
of the register file are still there. The register-file leaves are as late
as before (408.5 ps). The base's leaves came 14.9 ps earlier between runs 25
and 28 (another route, and the ECO stage of commit 1a5ac94), so the V13 difference grew from 32.1 to
46.7 ps. ``signoff run --record`` at commit e2f1970 wrote run 29's row for the final
revision into ``runs/signoff.csv`` (SIGNOFF OPEN: slack, clocks).
``signoff run --release`` at commit 51c1568 read SIGNOFF FAIL (failed: slack,
clocks; 28 checks passed, the record among them).
