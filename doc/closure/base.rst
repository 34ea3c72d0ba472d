Base revision closure
=====================

The base revision is the history unit without register protection, frozen at
commit a9fdea3 in a die of 127.448 x 201.517 um. Of the RTL before commit
9c3b16f, its best routed database is
run 26's (one ``make signoff`` from a clean checkout of commit 474bfc9), taken
through the slew repair of commit bab9341 (a new route of two nets, run 32)
and the threshold-voltage swaps of commit 46392f6, views and sign-off as
run 37. The base revision is **not signed off**: sign-off reads
``SIGNOFF OPEN`` with setup at SS open, and the operand read margin misses
the specification. Run 37 is of the RTL before commit 9c3b16f, which changed
the retire and walk control (``runs/53_retire_walk_mend.rst``). The latest
build of the RTL of commit 9c3b16f, run 62 (below), reads ``SIGNOFF OPEN``
with setup at SS open, and the tables and lists that follow it describe
run 37.

Run 62: the RTL of commit 9c3b16f
---------------------------------

Run 53 is one ``make signoff NUM_CORES=11`` of a clean clone of commit
9c3b16f. Run 61 takes run 53's tree through the resistance-aware global
route and the repair over the fitted RC, the locked-legaliser repair and the
detailed route, and the ECO stage's slew and hold session with its new route
(``runs/61_base_resistance_aware_fitted_rc.rst``). Run 62 takes that
database through the threshold-voltage session of commit 1701049, with its
hold mend, the final stage, views, ``signoff run --record`` and the
project's checks in the same clone (``runs/62_base_hold_mend.rst``).
Figures are signoff's unless a project script is named.

.. table:: Base revision, run 62

   ==================================  ==========================  ==================================
   Figure                              Limit                       Run 62
   ==================================  ==========================  ==================================
   Setup at SS, TT, FF (``func``)      slack >= 0                  -6.2, +54.3, +84.6 ps
   Failing endpoints, TNS at SS        none                        3, -0.010 ns
   Operand outputs at SS               slack >= 0                  +37.1 ps
   Hold at SS, TT, FF (``func``)       slack >= 0                  +12.9, +7.0, +1.0 ps
   Setup, hold in ``shift`` at SS, FF  slack >= 0                  +415.4 ps, +1.0 ps (FF)
   Port-register clocks from the mean  58.8 ps at every corner     50.2, 36.6, 30.7 ps
   Clock-pin slew at TT                60 ps                       48.9 ps
   Signal slew                         320 ps                      none over, worst 318.0 ps (SS)
   IR drop, VDD and VSS                3%                          2.06%, 1.94%
   Power on the workload at TT         reported                    77.0 mW
   Routing, DRC, LVS                   clean                       0 violations, pass, pass
   Wire length, vias                   reported                    848.4 mm, 1,151,101
   Operand read margin at SS           40 ps                       +37.1 ps (``make targets``)
   SLVT share                          32%                         28.5% (``make targets``)
   Starting, placed utilization        48%, reported               44.1%, 50.9%
   Scan shift, four-state reset        pass                        pass, pass
   ==================================  ==========================  ==================================

The one path that misses by more than a picosecond runs from
``writeback_valid[0]`` through the write decode to register word 25's data
pin, every cell SLVT. Word 25's storage clock is already the latest of the
port registers (50.2 ps after their mean at SS), so a later capture clock has
8.6 ps of the skew limit left. Run 60, on the stock global route with the
kit's RC, read -41.1 ps.

Signed-off figures
------------------

Figures are signoff's at commit 7b54a59 (``signoff run --record``) on run 37's database, except where a
project script is named.

.. table:: Base revision, run 37

   ==================================  ==========================  ==================================
   Figure                              Limit                       Run 37
   ==================================  ==========================  ==================================
   Setup at SS, TT, FF (``func``)      slack >= 0                  -9.2, +66.9, +100.1 ps
   Failing endpoints, TNS at SS        none                        17, -0.06 ns
   Operand outputs at SS               slack >= 0                  +23.1 ps
   Hold at SS, TT, FF (``func``)       slack >= 0                  +16.6, +7.2, +1.6 ps
   Setup, hold in ``shift`` at SS, FF  slack >= 0                  +432.4 ps, +1.5 ps (FF)
   Port-register clocks from the mean  58.8 ps at every corner     46.1, 52.1, 58.2 ps (SS, TT, FF)
   Clock-pin slew at TT                60 ps                       46.8 ps
   Signal slew                         320 ps                      none over, worst 290.4 ps (FF)
   Capacitance                         Liberty's                   pass
   IR drop, VDD and VSS                3%                          1.89%, 1.94%
   Power on the workload at TT         reported                    77.1 mW
   Routing, DRC, LVS                   clean                       0 violations, pass, pass
   Wire length, vias                   reported                    834.3 mm, 1,057,824
   Operand read margin at SS           40 ps                       +23.1 ps (``make targets``)
   SLVT share                          32%                         27.2% (``make targets``)
   Starting, placed utilization        48%, reported               44.1%, 51.5%
   Scan shift, four-state reset        pass                        pass, pass
   ==================================  ==========================  ==================================

What was closed
---------------

Hold, output setup, slew, capacitance and port-register skew pass. Hold and most of
the setup miss were closed by a repair of slew, setup and hold over the global
routes, before the one detailed route (run 19: -226.0 to -35.9 ps of setup at
SS, hold from -21.1 to +2.5 ps at FF); margins of 30% on slew, 20% on
capacitance and 15 ps on setup in that repair (commit c86b881) took setup at SS
to -15.2 ps and the slew misses from 78 to 40 pins (run 26). The port-register
skew is closed in the ECO stage: the buffers on the clock branch of every
register that arrives more than 35 ps after the mean (below its clock gate,
or its leaf and the level above on the ungated tree) are swapped to SLVT,
which changes no wire (run 25: 74.6 to 56.0 ps on the register file's
branches; run 28: 64.1 to 58.7 ps at FF with the walk unit's leaf; run 32,
with three levels above a late register without a gate: 58.1 ps; run 37:
58.2 ps). Slew is
closed in the ECO stage too: every one of run 28's 40 pins was a load of one
net, a BUFx10 of placement's repair into 117 select inputs, and a repair of
slew and capacitance over the routed parasitics buffers it and routes only
the two changed nets again (runs 31 and 32; the route takes 52 minutes and
34.1 GB, since the detailed router's first pass visits the whole die). The M8 and M9
grid was changed to 1.6 um straps every 5.2 um for the wide-wire spacing rule
(review finding U1), and IR drop passes on it. The timing views are written
one corner a session and without the ports' driving cell, which took 29 ps off
every clock-to-output arc at slow. One ``make signoff`` from a clean checkout
(run 26, commit 474bfc9) reached the end in 3 h 55 min with nothing heavy
beside its detailed route.

What is open
------------

- Setup misses by 9.2 ps at SS on 17 endpoints, input paths from
  ``writeback_target`` and ``writeback_write`` that start at the mean clock
  arrival and cross the block to the crossbar's held data (the worst, over
  three buffered wires of 52 to 59 ps each), register 5's storage and register
  gate 2's enable. Eight attempts have not closed it: the endpoint swaps of
  run 37 (the registers and the clock gate at the paths' ends to SLVT, from
  -12.8 ps), and before them the repair over the global
  routes with no margin (run 19) and with margins (runs 24 and 26), designed
  word-line drivers (run 21), a clock gate per register and byte (run 22), a
  repair of setup with buffers over the routed parasitics and a new route of
  the 404 changed nets (run 30: -33.5 ps) and one by sizing alone (run 33:
  -32.3 ps over placement estimates before its route, which did not finish).
  Every cell left on these paths is SLVT.
- The operand read margin is +23.1 ps against 40 ps.
- The port-register skew passes by 0.6 ps at FF and hold at FF by 1.5 ps
  (shift mode), which leaves little room for a change that moves the tree.
- A whole ``make signoff`` now takes about 55 minutes more than run 26's
  3 h 55 min, for the slew repair's route; the ECO stages of commits bab9341
  and 46392f6 have not yet run inside one ``make signoff`` of a clean
  checkout.
- The register-file slices are placed in two columns about 25 um apart, and
  the clock gates lie 17 to 38 um from the drivers of their enables.
- The ECO stage does not repair hold, and a hold pass after the setup swaps
  stopped OpenSTA in run 16. Hold passes without it.
