Base revision closure
=====================

The base revision is the history unit without register protection, frozen at
commit a9fdea3 in a die of 127.448 x 201.517 um. Its best routed database is
run 26's (one ``make signoff`` from a clean checkout of commit 474bfc9), taken
through the ECO stage, views and sign-off of commit 1a5ac94 as run 28. The
base revision is **not signed off**: sign-off reads ``SIGNOFF OPEN`` with
setup and slew open, and the operand read margin misses the specification.

Signed-off figures
------------------

Figures are signoff's at commit 9453a9d on run 28's database, except where a
project script is named.

.. table:: Base revision, run 28

   ==================================  ==========================  ==================================
   Figure                              Limit                       Run 28
   ==================================  ==========================  ==================================
   Setup at SS, TT, FF (``func``)      slack >= 0                  -16.8, +61.8, +96.7 ps
   Failing endpoints, TNS at SS        none                        49, -0.25 ns
   Operand outputs at SS               slack >= 0                  +25.9 ps
   Hold at SS, TT, FF (``func``)       slack >= 0                  +26.0, +12.7, +2.8 ps
   Setup, hold in ``shift`` at SS, FF  slack >= 0                  +407.0 ps, +1.1 ps (FF)
   Port-register clocks from the mean  58.8 ps at every corner     48.5, 53.4, 58.7 ps (SS, TT, FF)
   Clock-pin slew at TT                60 ps                       46.8 ps
   Signal slew                         320 ps                      40, 38, 44 pins over, worst 366 ps
   Capacitance                         Liberty's                   pass
   IR drop, VDD and VSS                3%                          1.89%, 1.94%
   Power on the workload at TT         reported                    77.1 mW
   Routing, DRC, LVS                   clean                       0 violations, pass, pass
   Wire length, vias                   reported                    834.3 mm, 1,057,613
   Operand read margin at SS           40 ps                       +25.9 ps (``make targets``)
   SLVT share                          32%                         27.1% (``make targets``)
   Starting, placed utilization        48%, reported               44.1%, 51.5%
   Scan shift, four-state reset        pass                        pass, pass
   ==================================  ==========================  ==================================

What was closed
---------------

Hold, output setup, capacitance and port-register skew pass. Hold and most of
the setup miss were closed by a repair of slew, setup and hold over the global
routes, before the one detailed route (run 19: -226.0 to -35.9 ps of setup at
SS, hold from -21.1 to +2.5 ps at FF); margins of 30% on slew, 20% on
capacitance and 15 ps on setup in that repair (commit c86b881) took setup at SS
to -15.2 ps and the slew misses from 78 to 40 pins (run 26). The port-register
skew is closed in the ECO stage: the buffers on the clock branch of every
register that arrives more than 35 ps after the mean (below its clock gate,
or its leaf and the level above on the ungated tree) are swapped to SLVT,
which changes no wire (run 25: 74.6 to 56.0 ps on the register file's
branches; run 28: 64.1 to 58.7 ps at FF with the walk unit's leaf). The M8 and M9
grid was changed to 1.6 um straps every 5.2 um for the wide-wire spacing rule
(review finding U1), and IR drop passes on it. The timing views are written
one corner a session and without the ports' driving cell, which took 29 ps off
every clock-to-output arc at slow. One ``make signoff`` from a clean checkout
(run 26, commit 474bfc9) reached the end in 3 h 55 min with nothing heavy
beside its detailed route.

What is open
------------

- Setup misses by 16.8 ps at SS on 49 endpoints, from ``writeback_target`` through
  the write-select decode to register gate 2's enable. The gate's clock pin is
  among the tree's earliest sinks, since its gated subtree spans the register
  file, so an enable decoded from an input timed at the mean arrival has the
  least room. Five attempts have not closed it: the repair over the global
  routes with no margin (run 19) and with margins (runs 24 and 26), designed
  word-line drivers (run 21) and a clock gate per register and byte (run 22).
- 40 pins miss the 320 ps slew limit at SS, on placement's buffer trees on
  high-fanout selects; every one is a load of one net, a BUFx10 into 117
  select inputs. The ECO stage adds no buffer. Run 30 repaired slew, setup
  and hold over the routed parasitics and routed the 404 changed nets again
  (68 minutes, 34.4 GB): the slew misses went, but setup fell from -14.2 to
  -33.5 ps over the flow's extraction, so that repair is not in the flow. A
  buffering of the one net alone has not been run.
- The operand read margin is +25.9 ps against 40 ps.
- The port-register skew passes by 0.1 ps at FF and hold at FF by 1.1 ps (shift
  mode), which leaves no room for a change that moves the tree.
- The register-file slices are placed in two columns about 25 um apart, and
  the clock gates lie 17 to 38 um from the drivers of their enables.
- The ECO stage does not repair hold, and a hold pass after the setup swaps
  stopped OpenSTA in run 16. Hold passes without it.
