Runs 46 to 49: the final revision's sign-off of run 45, fitted wire RC at global routing, and the ECO's hold and marker repair
==============================================================================================================================

Run 46: sign-off of run 45's final route
----------------------------------------

Run 45's routed final database (the final revision's run 39 tree with
resistance-aware global routing, routed at 14 threads and taken through the
ECO stage) was taken in its clone, brought to commit d9e503b (the same flow
for the final revision), through ``make views VARIANT=final`` at 7 threads
and ``signoff run signoff/history_unit_final.toml``, with run 44's base final
database in the same checkout for the final's outline, pins and grid (run
44's base differs from the base's present flow in its global route only).
Views took 8 min and sign-off 21 min.

.. code-block:: text

   fail setup/func/SS: -0.021006 ns (at least 0), writeback_valid[2] to registers.slice[53].bit_slice.word[5].value$_DFF_P_/D; 34 of 16929 endpoints miss, by 0.2747 ns in all
   pass output_setup/func/SS: 0.022974 ns, registers.slice[48].bit_slice.word[16].value$_DFF_P_/QN to operand_data[112]
   fail hold/func/FF: -0.001804 ns (at least 0), walk.restore_data[70]$_DFF_P_/QN to walk.restore_data[0]$_DFF_P_/SI; 1 of 16924 endpoints miss
   pass slew/func/TT: 36.443 ps (at most 60); 0 of 7959 pins over
   fail rules/Lef58EolKeepOut/M4: 3 in violations.txt: _006845_ and net24086 at 103.154 116.832 um, ...
   fail rules/Lef58SpacingEndOfLine/M4: 1 in violations.txt: _006845_ and net24086 at 103.154 116.844 um
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (103.14, 116.84), (103.17, 116.84); stock blocks have none
   FAIL  gatesim      12 of 24 items passed (every test from seed 3: retire_count frees slot 166 at cycle 0)
   SIGNOFF FAIL history_unit-final (not signed off): 23 passed; failed: gatesim, routing, drc, slack, clocks, record

The clocks class failed only on its pending row, which no longer has a miss
under it (the clock-pin slew now passes), and the record item because
``runs/signoff.csv`` holds run 35.

The gatesim failure is the clone's, not the design's: its patched sources
under ``build/final/src`` had been made before commit fddf7a8 and, being
newer than the checkout's files, were not made again, so its bench still
observed the core-side outputs before the synchronized reset reaches the
logic. Made again from the checkout's patches, the RTL and model are
identical and only the bench differs; ``signoff run --only gatesim`` on the
same database with that bench passes 24 of 24 items.

.. table:: Run 35 against run 46 (final revision, sign-off)

   ================================  =====================  =====================
   Figure                            Run 35                 Run 46
   ================================  =====================  =====================
   setup at SS, TT, FF (func)        -51.9, +33.2, +69.2    -21.0, +76.6, +115.0
   failing endpoints, TNS at SS      972, -13.39 ns         34, -0.27 ns
   operand outputs at SS             -10.8 ps (3 miss)      +23.0 ps
   hold at SS, TT, FF (func)         pass (+3.2 at FF)      +15.9, +8.7, -1.8
   clock-pin slew at TT              83.2 ps (111 over)     36.4 ps (0 over)
   port-register skew (SS, TT, FF)                          49.2, 39.8, 38.2 ps
   routing, DRC                      pass                   one marker pair on M4
   IR drop, VDD and VSS                                     1.96%, 1.95%
   wire                                                     889.4 mm
   cells, area                                              69,831, 10,228 um2
   power on the workload                                    78.8 mW
   ================================  =====================  =====================

Against run 35 (shared clock gates, stock global route) the setup miss is
30.9 ps smaller and the failing endpoints 972 to 34; the operand outputs and
the clock-pin slew now pass. Two new misses came with the route: one hold
endpoint at FF, and one end-of-line spacing marker between two nets on M4.

The hold miss is a scan connection, ``walk.restore_data[70]`` QN straight to
``walk.restore_data[0]`` SI, whose capture clock arrives 58.1 ps after the
launch at FF (237.9 against 179.8 ps). The flow's extraction reads the same
-1.8 ps; the ECO stage did not repair hold.

The marker's two nets were routed so by the detailed router, which counted 0
violations at its end. The router's own checker (``drt::check_drc`` on a
10 x 10 um window round the marker) finds the same pair in the databases
written by the route, the ECO and the final stage (``5_2_route.odb``,
``5_route.odb``, ``6_final.odb``), so the marker is in the route as written
and is not an effect of the ECO or of the GDS.

Runs 47 and 48: global-routing repair over wire RC fitted to the extraction
---------------------------------------------------------------------------

Run 44's worst routed path lost 42.6 ps between the global routes and the
extraction, most of it on long M6 and M7 nets. Run 19's fit of the layer RC
to the extraction (``runs/23_wire_rc_and_scan_order.rst``) gives M7 42% more
capacitance per um than the kit's figures, and M5 15% more. A probe session
estimated run 44's global routes both ways:

.. code-block:: text

   run 44's stage database   kit RC: worst -> +7.6 ps, TNS 0;   fitted RC: -23.9 ps, TNS -1.58 ns   (routed, ECO stage's extraction: -27.6 ps, TNS -0.48 ns)
   worst path's endpoint     crossbar.held_data[85]: +18.8 ps kit, -1.6 ps fitted                  (routed: -27.6 ps)

So the fitted figures bring the estimate of the worst slack within 4 ps of the
routed one on that database, although the endpoint above still loses 26 ps
more in the route. Run 23 had put the fitted figures under every estimate of
the flow, including the tree's, and lost. Here they were taken into the
global-routing stage's repair only (``grt_repair.tcl`` sourcing the fitted
file after the stage's global route), on run 39's trees at 4 threads, the
base with the stock global route (run 47) and the final revision with the
resistance-aware one (run 48):

.. code-block:: text

   run 47 (base)   before repair -448.1 ps, hold -47.9;  after  -42.0 ps, TNS -4.40 ns, hold +1.7;  498 hold buffers   (1 h 29 min)
   run 48 (final)  before repair  -58.9 ps, hold -19.3;  after   -7.9 ps, TNS -0.028 ns, hold +2.4; 475 hold buffers  (52 min)

These are over the fitted estimate. The same probe on the stage databases
that the kit's figures gave reads:

.. table:: Stage databases over both estimates (worst setup, TNS)

   ======================================  =========================  =========================
   Stage database                          kit RC                     fitted RC
   ======================================  =========================  =========================
   run 39, base, stock route               -19.4 ps, -1.21 ns         -24.8 ps, -2.40 ns
   run 47, base, repaired over fitted RC                              -42.0 ps, -4.40 ns
   run 45, final, resistance-aware         -4.7 ps, -0.012 ns         -36.4 ps, -3.73 ns
   run 48, final, repaired over fitted RC                             -7.9 ps, -0.028 ns
   ======================================  =========================  =========================

For the base the repair over the fitted figures ends 17 ps worse than the
present stage under the same estimate, so run 47 was not routed. For the
final revision it ends 28.5 ps better. Run 48's database was routed at 14
threads from 17:34, beside run 49's views: the router's passes left 35,638,
8,680, 238, 14 and 4 violations, and the route was stopped at 19:19 in its
sixth pass so that run 49's sign-off could have the machine. It was not
taken through the ECO stage or sign-off, so whether the fitted figures' gain
over the global routes survives the route is not known; the flow does not
use them.

Run 49: the ECO stage with the router's check and a hold repair
---------------------------------------------------------------

Commit 0fc5924 adds two repairs to the ECO stage.

- ``flow/eco_route_check.tcl``, a session of its own after the first
  extraction, runs the router's checker on the routed original in tiles of
  32 x 40 um (1 um overlap) and lists the nets of every end-of-line spacing
  marker (``Lef58SpacingEndOfLine``) between two different nets in
  ``5_4_eco_reroute.txt``. The checker read out of its routing context reports
  many markers of other kinds on every tile (97 on the tile round run 45's
  marker, 47 on the tile at the origin), which sign-off does not find, so only
  the kind that sign-off found is taken. A check of the whole die in one
  window took over 36 GB before it was stopped, and a run of the global
  routing stage beside it was killed for memory; a tile takes about 9 GB.
- ``flow/eco_slew.tcl`` now also runs where an endpoint misses hold over the
  extraction, or where the list above names nets. It repairs hold to the
  flow's 10 ps margin (``HOLD_SLACK_MARGIN``) with the registers released and
  the clock nets held instead (with the registers held, the resizer stopped on
  ``walk.restore_data[70]``'s QN, RSZ-3009, in the first attempt), and takes
  the listed nets' wires out together with those of the changed nets, for one
  new route.

On run 45's routed original (at 7 threads, in a clone of the working tree):

.. code-block:: text

   eco_route_check: 24 tiles, 1 end-of-line spacing markers between nets, 2 nets to route again: _006845_ net24086   (10 min)
   eco_slew: worst hold slack -1.8 ps, to be repaired
   [INFO RSZ-0046] Found 103 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 98 hold buffers.
   eco_slew: after repair   worst slack max -31.2, min 10.0, tns max -1412.9
   eco_slew: 98 cells added, 0 resized; 197 nets changed lose their wires and are routed again
   detailed route: violations by pass 1912, 372, 336, 15, 0; 16:03 to 17:29 (1 h 26 min at 7 threads, 33.9 GB peak)
   eco_vt: before the swaps (extracted parasitics)   worst slack max -31.0, min 9.6, tns max -1382.7
   eco_vt: setup pass 2: 46 paths under +5.0 ps, 0 cells to SLVT, worst -19.3 ps
   eco_vt: after the setup swaps   worst slack max -19.3, min 3.5, tns max -219.9
   eco_vt: 648 setup swaps; SLVT 20096 of 69929 standard cells (28.7%)

The same check on run 44's base route, which sign-off passed in routing and
DRC, lists no net (``eco_route_check: 24 tiles, 0 end-of-line spacing markers
between nets``), so on the base's present routes the stage adds only the
check's 10 minutes. The new route of 197 nets took as long as a whole
detailed route at 14 threads, since the router's passes visit the whole die.

Its views (1 thread, beside run 48's route) and ``signoff run
signoff/history_unit_final.toml --record`` (alone, 19:19 to 19:40) followed,
with the pending rows as committed with this record and run 44's base final
database in the checkout:

.. code-block:: text

   fail setup/func/SS: -0.021949 ns (at least 0), writeback_valid[2] to registers.slice[53].bit_slice.word[5].value$_DFF_P_/D; 36 of 16929 endpoints miss, by 0.308 ns in all
   pass hold/func/FF: 0.00354 ns; hold/func/SS 0.016452 ns; hold/func/TT 0.008677 ns
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN history_unit-final (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks of ``make signoff`` on the same checkout: four-state
reset, scan shift and the resets after a scan test pass (their bad copies
fail), starting utilization 47.0% passes, and ``make targets VARIANT=final``
passes the SLVT share (28.7%) and the register-file clock leaves (369.2 ps
mean, +3.6 ps against run 44's base report, limit 25 ps) and fails the
operand read margin (+23.6 ps against 40 ps); both bad-input tests of the
targets fail as they should.

.. table:: Run 46 against run 49 (final revision, sign-off)

   ================================  =====================  =====================
   Figure                            Run 46                 Run 49
   ================================  =====================  =====================
   setup at SS, TT, FF (func)        -21.0, +76.6, +115.0   -21.9, +76.4, +115.8
   failing endpoints, TNS at SS      34, -0.27 ns           36, -0.31 ns
   hold at SS, TT, FF (func)         +15.9, +8.7, -1.8      +16.5, +8.7, +3.5
   operand outputs at SS             +23.0 ps               +23.6 ps
   routing, DRC                      one marker pair        pass
   port-register skew (SS, TT, FF)   49.2, 39.8, 38.2 ps    48.9, 39.9, 38.2 ps
   cells, area                       69,831, 10,228 um2     69,929, 10,236 um2
   wire, power                       889.4 mm, 78.8 mW      889.6 mm, 78.8 mW
   ================================  =====================  =====================

Outcome
-------

Run 49 leaves the final revision with one open sign-off class, setup at SS
(-21.9 ps on 36 endpoints), and the operand read margin (+23.6 ps against
40 ps) among the project's targets. The ECO's hold repair and marker route
cost 0.9 ps of setup at SS. The ECO stage of commit 0fc5924 is the flow's for
both revisions. The fitted wire RC stays out of the flow: for the base it made
the global-routing stage worse, and for the final revision its route was not
finished. Not run: a ``make signoff VARIANT=final`` of a clean checkout and
``signoff run --release`` on run 49.
