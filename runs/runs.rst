Runs
====

Each row is one run of the flow. Slack is setup at SS in the ``func`` mode
(ideal clocks up to placement, propagated after the tree), hold is at SS, and
area is the standard-cell area without taps and fill. A dash means the run
did not reach the stage that gives the figure.

.. table:: Runs

   ===  =======  =========  ==========  =========  ========  ========  ======  ===========  =====
   Run  RTL      Stage      WNS (ps)    TNS (ns)   Hold      Overflow  DRC     Area (um2)   Util
   ===  =======  =========  ==========  =========  ========  ========  ======  ===========  =====
   01   54fbec2  place      -218.9      -346.2     +26.6     \-        \-      8,622        45.9%
   01   54fbec2  cts        -195.1      \-         +24.2     \-        \-      \-           48.9%
   02   7af5571  place      -105.5      -34.2      \-        \-        \-      \-           \-
   03   90800c2  place      -77.7       -12.2      +31.6     \-        \-      9,047        47.7%
   04   a9fdea3  place      +5.7        0.0        +11.2     \-        \-      8,791        47.7%
   04   a9fdea3  cts        -13.5       -4.2       +10.0     \-        \-      9,812        52.4%
   05   a9fdea3  cts        -19.2       -2.3       +28.8     \-        \-      \-           \-
   06   a9fdea3  route      \-          \-         \-        0         13,778  \-           \-
   07   a9fdea3  place      +5.0        0.0        +11.6     \-        \-      \-           \-
   07   a9fdea3  cts        -11.2       \-         +10.0     \-        \-      9,588        51.4%
   08   a9fdea3  cts        -2.9        \-         +10.0     \-        \-      9,276        50.2%
   08   a9fdea3  route      \-          \-         \-        0         8,286   \-           \-
   09   a9fdea3  cts        -2.9        \-         +10.0     \-        \-      9,276        50.2%
   09   a9fdea3  signoff    -509.6      -57.05     -25.3     0         0       9,276        50.2%
   10   a9fdea3  signoff    -46.2       -3.82      -51.6     0         38,505  9,385        50.6%
   11   a9fdea3  cts        +0.1        \-         \-        \-        \-      \-           \-
   11   a9fdea3  grt        -228.0      -22.25     \-        \-        \-      \-           \-
   12   a9fdea3  grt        -414.9      -58.48     \-        \-        \-      \-           \-
   13   a9fdea3  cts        -10.4       \-         \-        \-        \-      \-           \-
   14   a9fdea3  cts        +0.1        \-         \-        \-        \-      \-           \-
   14   a9fdea3  route      \-          \-         \-        0         0       \-           \-
   15   a9fdea3  signoff    -231.1      -26.62     -19.5     0         0       9,305        50.3%
   16   a9fdea3  signoff    -226.0      -17.75     -21.1     0         0       9,305        50.3%
   17   a9fdea3  signoff    -226.0      -17.75     -21.1     0         0       9,305        50.3%
   18   a9fdea3  grt        -13.4       -0.28      +6.6      0         \-        \-           \-
   19   a9fdea3  grt        -26.4       -0.17      +6.1      0         \-        \-           \-
   19   a9fdea3  signoff    -35.9       -0.55      +2.5      0         0       9,412        50.7%
   20   c44e692  grt        -46.3       -12.16     +9.8      0         \-        \-           \-
   21   a9fdea3  grt        -467.1      -134.6     -42.0     0         \-        \-           \-
   22   a9fdea3  grt        -612.7      -82.84     -71.6     \-        \-        \-           \-
   23   a9fdea3  grt        -487.9      -83.40     -143.9    0         \-        \-           \-
   24   a9fdea3  grt        -26.9       -2.94      +6.0      0         \-        \-           \-
   20   c44e692  signoff    -55.6       -12.93     +0.0      0         0       10,242       54.1%
   25   a9fdea3  signoff    -34.6       -0.47      +3.9      0         0       9,412        50.7%
   26   a9fdea3  grt        -26.9       -2.94      +6.0      0         \-        \-           \-
   26   a9fdea3  signoff    -15.2       -0.16      +2.8      0         0       9,605        51.5%
   27   c44e692  grt        -51.9       -13.24     +9.0      0         \-        \-           \-
   28   a9fdea3  signoff    -16.8       -0.25      +1.1      0         0       9,605        51.5%
   29   c44e692  signoff    -53.4       -14.87     +3.7      0         0       10,324       54.5%
   30   a9fdea3  eco        -33.5       -0.98      +4.0      \-        0         \-           \-
   31   a9fdea3  signoff    -14.2       -0.14      +2.6      0         0       9,605        51.5%
   32   a9fdea3  signoff    -12.8       -0.12      +2.2      0         0       9,605        51.5%
   33   a9fdea3  eco        -32.3       -0.50      +0.6      \-        \-        \-           \-
   34   c44e692  place      -105.7      -32.78     \-        \-        \-        \-           \-
   34   c44e692  place      +5.0        0.0        \-        \-        \-        \-           \-
   34   c44e692  cts        -7.3        -0.01      \-        \-        \-        \-           \-
   35   c44e692  signoff    -51.9       -13.39     +3.2      0         0       10,324       54.5%
   36   a9fdea3  grt        -26.9       -2.94      +6.0      0         \-        \-           \-
   37   a9fdea3  signoff    -9.2        -0.06      +1.5      0         0       9,605        51.5%
   38   573b8fd  cts        -17.1       -0.04      \-        \-        \-        \-           \-
   38   573b8fd  grt        -41.4       -0.51      +2.2      0         \-        \-           \-
   39   a9fdea3  grt        -26.9       -2.94      +6.0      0         \-        \-           \-
   39   573b8fd  grt        -41.4       -0.51      +2.2      0         \-        \-           \-
   40   a9fdea3  grt        -0.7        -0.00      +10.0     \-        \-        \-           \-
   40   a9fdea3  eco        -20.3       -0.10      +0.2      \-        0         \-           \-
   41   a9fdea3  grt        +4.9        0.0        +10.0     \-        \-        \-           \-
   42   573b8fd  grt        -40.4       -0.74      +10.0     \-        \-        \-           \-
   44   a9fdea3  grt        +9.2        0.0        +1.6      0         \-        \-           \-
   44   a9fdea3  eco        -15.0       -0.08      +2.9      \-        0         \-           \-
   44   a9fdea3  signoff    -17.9       -0.12      +2.9      0         0         9,386        50.6%
   45   573b8fd  grt        -5.0        -0.01      -0.5      0         \-        \-           \-
   45   573b8fd  eco        -19.5       -0.22      -1.8      \-        0         \-           \-
   46   573b8fd  signoff    -21.0       -0.27      -1.8      0         2         10,228       54.1%
   47   a9fdea3  grt        -42.0       -4.40      +1.7      0         \-        \-           \-
   48   573b8fd  grt        -7.9        -0.03      +2.4      0         \-        \-           \-
   49   573b8fd  eco        -19.3       -0.22      +3.5      \-        0         \-           \-
   49   573b8fd  signoff    -21.9       -0.31      +3.5      0         0         10,236       54.1%
   50   573b8fd  eco        -14.3       -0.01      -3.5      \-        0         \-           \-
   50   573b8fd  signoff    -12.9       -0.01      +10.9     0         0         10,255       54.2%
   51   a9fdea3  grt        -24.1       -0.12      +10.0     0         \-        \-           \-
   52   573b8fd  eco        +2.2        0.0        +5.1      \-        0         \-           \-
   52   573b8fd  signoff    +3.8        0.0        +11.5     0         0         10,268       54.2%
   53   9c3b16f  grt        -88.1       -2.31      -2.7      0         \-        \-           \-
   53   9c3b16f  route      -68.6       -4.82      -10.8     \-        0         \-           \-
   53   9c3b16f  grt        -139.5      -7.91      +0.9      0         \-        \-           \-
   53   9c3b16f  grt        -100.2      -11.20     +0.9      0         \-        \-           \-
   53   9c3b16f  eco        -55.7       -5.37      +5.0      \-        0         \-           \-
   53   9c3b16f  signoff    -52.1       -3.74      +20.6     0         0         9,629        51.6%
   54   9c3b16f  grt        -40.3       -2.25      +10.0     0         \-        \-           \-
   54   9c3b16f  route      -17.8       -0.38      -2.9      \-        0         \-           \-
   55   9c3b16f  grt        -31.1       -0.31      +9.7      \-        \-        \-           \-
   55   9c3b16f  route      -65.7       -9.50      -0.6      \-        0         \-           \-
   55   9c3b16f  eco        -40.5       -3.27      +2.8      \-        0         \-           \-
   55   9c3b16f  signoff    -42.8       -4.05      +14.7     0         0         9,696        51.9%
   56   9c3b16f  eco        -5.0        -0.03      +5.3      \-        0         \-           \-
   56   9c3b16f  signoff    -2.9        -0.01      +14.3     0         0         10,352       54.6%
   57   9c3b16f  eco        -0.3        -0.00      +5.3      \-        0         \-           \-
   57   9c3b16f  signoff    +0.6        0.0        +14.3     0         0         10,352       54.6%
   58   9c3b16f  eco        -0.2        -0.00      +5.3      \-        0         \-           \-
   58   9c3b16f  signoff    +6.0        0.0        +10.7     0         0         10,352       54.6%
   59   9c3b16f  eco        +5.4        0.0        +5.3      \-        0         \-           \-
   59   9c3b16f  signoff    +7.5        0.0        +10.7     0         0         10,352       54.6%
   60   9c3b16f  eco        -40.5       -3.28      +2.8      \-        0         \-           \-
   60   9c3b16f  signoff    -41.1       -3.48      +18.3     0         0         9,696        51.9%
   61   9c3b16f  grt        +3.1        0.0        +10.0     0         \-        \-           \-
   61   9c3b16f  route      -27.7       -1.06      +5.0      \-        0         \-           \-
   61   9c3b16f  eco        -8.8        -0.01      -5.3      \-        0         \-           \-
   61   9c3b16f  signoff    -9.5        -0.01      \-        0         0         \-           \-
   62   9c3b16f  eco        -6.4        -0.01      +1.0      \-        0         \-           \-
   62   9c3b16f  signoff    -6.2        -0.01      +12.9     0         0         9,464        50.9%
   63   9c3b16f  eco        +5.7        0.0        +3.2      \-        0         \-           \-
   63   9c3b16f  signoff    +5.1        0.0        +17.2     0         0         10,354       54.6%
   64   9c3b16f  eco        +5.7        0.0        +3.2      \-        0         \-           \-
   65   9c3b16f  eco        +5.4        0.0        +5.3      \-        0         \-           \-
   66   9c3b16f  eco        +4.8        0.0        +5.5      \-        0         \-           \-
   66   9c3b16f  signoff    +3.6        0.0        +9.6      0         0         10,362       54.6%
   ===  =======  =========  ==========  =========  ========  ========  ======  ===========  =====

Run 06's DRC column is the router's own count at its last iteration, and its
overflow is that of global routing. Run 08's ``cts`` row is variant D of its
record (the flow of commit 5a6e313 on run 07's placement); its ``route`` row is
run 07's tree routed with the new layer derating, with the router's count
after its second pass, where that run was stopped. Run 09 is the first whole
``make signoff`` from a clean checkout; its ``signoff`` row gives signoff's
own figures (setup WNS and TNS at SS, the worst hold over SS, TT and FF in
``func``, the router's violations), not the flow's. Run 10 is the ECO stage
on run 09's routed database; its hold figure is the worst over both modes
(shift, scan inputs; ``func`` alone -8.0 ps at FF), and its DRC column is
signoff's routing markers. Run 04's tree figures are the repair's own at SS (hold is the repair's
final margin), and its area and utilization are from
``scripts/check_targets.tcl``. Run 03 was also taken through the tree (``build/flow2``). Its hold repair
inserted 6,938 buffers, nearly all on scan inputs, and legalisation then
failed on one of them (DPL-0036), so it reached no routed stage.

Run 11 is a whole ``make signoff`` from a clean checkout of commit d469d2d
(the ECO stage with the leaf split, slew margin and hold margin of that
commit). The machine stopped during its ECO stage's detailed route, so it
gave no routed or signed-off figures; its ``cts`` row is the tree step's
repair and its ``grt`` row reads the design after global routing with the
constraints read after the tree, over global-routing parasitics. Runs 12 and 13 restart from run 11's global placement
with one change each (``12_placement_experiments.rst``); their rows are read
as run 11's, and neither change was kept.

Run 14 is run 11's ``make signoff`` again, from a fresh clone of commit
127fc5d (the same flow), with its ECO stage at commit 3b6fb7e
(``14_clean_signoff.rst``). Its ``route`` row gives global routing's
overflow and the router's count at its last pass; it was stopped in its ECO
stage, so it has no sign-off figures.

Runs 15 and 16 (``15_routed_signoff.rst``) take run 14's routed database on:
its ECO stage with a new route of the changed nets was stopped in the router's
second pass (its first pass took 44 minutes to 41,828 violations), run 15 is
that database signed off without an ECO, and run 16 with the
threshold-voltage ECO of ``flow/eco_vt.tcl``. Their rows give signoff's own
figures as for run 09; their DRC column is signoff's routing check, and area
and utilization are from ``scripts/check_targets.tcl``.

Run 17 (``17_clean_signoff.rst``) is a whole ``make signoff`` from a clean
checkout of commit da6d8c8; its figures equal run 16's. Run 18
(``18_global_route_repair.rst``) is the global-routing stage alone on run 14's
tree with the repair hook ``flow/grt_repair.tcl``; its row reads the design
over global-routing estimates at SS (hold is the worst over the corners).

Run 19 is the first whole ``make signoff`` with the repair over the global
routes; its ``grt`` row is after that repair, and its ``signoff`` row gives
signoff's figures as for runs 15 to 17. Run 20 is the final revision (RTL of
the base with ``eco/final/parity.patch`` as of commit c44e692), after the
repair at global routing. Runs 21 to 23 are trials at global routing; their
rows are over the global routes before the repair, since run 21 stopped at the
end of the repair, run 22 was stopped before it, and run 23's figures there
decided it. Run 22 had a clock gate per register and byte in a work copy of
the RTL, and its overflow was not read.

Run 24 (``24_clean_signoff.rst``) is a whole ``make signoff`` of commit
c86b881 that was killed for memory in its detailed route; its row is after the
repair over the global routes. Run 20's ``signoff`` row is the final revision
routed from its global routes of commit 167fbaf and taken through the ECO
stage, views and sign-off of commit d094ebe; run 25 is run 19's routed
database taken through the same steps (``25_routed_eco.rst``). Both rows give
signoff's figures as for run 19.

Run 26 (``26_clean_signoff.rst``) is a whole ``make signoff`` of commit
474bfc9 with nothing heavy beside its detailed route; its ``grt`` row is after
the repair over the global routes, equal to run 24's, and its ``signoff`` row
gives signoff's figures as for run 19 (hold is the worst over both modes: the
shift mode at FF). Run 27 (``27_final_clock_leaves.rst``) is the final
revision's flow of the same commit to global routing, beside run 26, with
trials at the tree stage and at global routing that were not adopted; its row
is after the repair at global routing.

Run 28 (``28_routed_eco.rst``) is run 26's routed database taken through the
ECO stage, views and sign-off of commit 1a5ac94; its row gives signoff's
figures as for run 26.

Run 29 (``29_final_present_flow.rst``) is the final revision routed from run
27's global routes with the flow of commit ab0ce5b; its row gives signoff's
figures as for run 26. Run 30 (``30_eco_new_route.rst``) is a repair with a
new route of the changed nets on run 28's database, not in the flow; its row
is over the flow's extraction after that route, and hold there is the worst
over both corners.

Runs 31 and 32 (``31_eco_slew.rst``) are run 26's routed database taken
through the ECO stage of commit bab9341 (run 31 with two tree levels for late
registers without a gate, run 32 with three), views and sign-off; their rows
give signoff's figures as for run 26. Run 33 (same record) repaired setup by
sizing in the same session; its row is the repair's own figure over
placement estimates on the changed nets, before a new route that did not
finish. Run 34 (``34_final_register_file_regions.rst``) tried two
register-file regions on the final revision: its first ``place`` row is
region A when placement's repair was stopped, the second and the ``cts`` row
are region B after each stage's repair (TNS over the failing endpoints);
region B's global routing did not converge and was stopped.

Run 35 (``35_final_eco.rst``) is run 29's routed database of the final
revision taken through the ECO stage of commit 022557e, views and sign-off;
its row gives signoff's figures as for run 26.

Run 36 (``36_clean_signoff_stopped.rst``) is a whole ``make signoff`` of
commit c2815cb, stopped in its detailed route; its ``grt`` row equals run
26's, as does every figure it reached.

Run 37 (``37_eco_endpoint_swaps.rst``) is run 32's slew-repaired database
taken through the swap session of commit 46392f6, in which the register or
clock gate that ends a path under the margin swaps too, then views and
sign-off; its row gives signoff's figures as for run 26.

Run 38 (``38_final_parity_gates.rst``) is the final revision with the
parity clock gates of commit 573b8fd, taken to global routing; its ``cts`` row
is the tree stage's repair (TNS over the failing endpoints) and its ``grt``
row is after the repair at global routing, of the attempt without the tree's
non-default rule on the parity subtrees.

Run 39 (``39_clean_signoff_stopped.rst``) is a whole ``make signoff`` of
commit b769a8a (base row), stopped in its detailed route, and the final
revision's ``make grt`` beside it (final row); both repeat runs 26 and 38.
Runs 40 to 42 (``40_grt_repair_passes.rst``) are further passes of the
repair at global routing: run 40 on run 39's saved database in a session of
its own, then routed and taken through the ECO stage (its ``eco`` row is
after the swaps, over the stage's own extraction); runs 41 and 42 with the
passes inside the stage (commit 9436e4e), on run 39's trees. Their overflow
column is empty because the incremental routes of the passes print no
overflow figure; none wrote a congestion report.

Run 43 (``44_resistance_aware_routing.rst``) is a whole ``make signoff`` of
commit 02d96f1, stopped in its global-routing stage; its databases up to the
tree are byte for byte run 39's, and it has no row. Run 44 (same record) is
run 39's tree taken through the global-routing stage with resistance-aware
routing of the 10% most critical nets (the flow of commit adab1fd, at 6
threads), routed at 12 threads, then the ECO stage, views and sign-off; its
``eco`` row is after the swaps over the stage's own extraction and its
``signoff`` row gives signoff's figures as for run 26. Run 45 (same record)
is the final revision's run 39 tree through the same global-routing stage,
then routed at 14 threads and taken through the ECO stage (its ``eco`` row as
run 44's); its views and sign-off were not run.

Run 46 (``46_final_signoff_and_eco.rst``) is run 45's routed final database
through views and sign-off at commit d9e503b; its row gives signoff's figures
as for run 26 (hold at FF, the one corner that misses). Runs 47 and 48 (same
record) are run 39's base and final trees through the global-routing stage
with the stage's repair over wire RC fitted to the extraction; their ``grt``
rows are over that fitted estimate, not the kit's; run 47 was not routed, and
run 48's route was stopped with 4 violations left.
Run 49 (same record) is run 45's routed final database through the ECO stage
of commit 0fc5924 (the router's check, and hold repair with a new route of
the changed nets), views and sign-off.

Run 50 (``50_fitted_rc_final_route.rst``) is run 48's global routes of the
final revision routed at 11 threads and taken through the ECO stage's swaps
only, since its slew and hold session stopped in its new route (DRT-1231);
its ``eco`` row is after the swaps over the stage's extraction and its
``signoff`` row gives signoff's figures as for run 26 (hold at SS; FF misses
by 3.5 ps). Run 51 (same record) is run 39's base tree through the
global-routing stage with resistance-aware routing and the repair over the
fitted wire RC; its ``grt`` row is over that fitted estimate. Run 52 (same
record) is run 50's route through the ECO stage with the useful-skew step and
the retry on pins without an access point, views and sign-off; its rows are as
run 49's.

Run 53 (``53_retire_walk_mend.rst``) is both revisions rebuilt from commit
9c3b16f, the first RTL with the retire and walk control mended: its first
``grt`` row and its ``route`` row (over the ECO stage's extraction, before
the ECO) are the base's ``make signoff``, the second ``grt`` row the final revision's
stage of that commit, and the third the final revision's stage of commit
1903983 on the same tree, each over its stage's estimate. Its ``eco`` row is
the base's route after the ECO stage of commit 2b15b6a, over the stage's
extraction, and its ``signoff`` row signoff's figures for that database.
Run 54 (``54_final_locked_grt_repair.rst``) is the final revision's global
routes of run 53 through the locked-legaliser repair of commit c02cda7
(``grt``, over the stage's estimate) and their detailed route (``route``,
over the ECO stage's extraction, before the ECO).
Run 55 (``55_base_locked_grt_route.rst``) is the base's global routes of run
53 through the locked-legaliser repair (``grt``, over the stage's estimate),
their detailed route (``route``, over the ECO stage's extraction, before the
ECO), the ECO stage of commit 2d3301c (``eco``, over the stage's extraction)
and sign-off. Run 56 (``56_final_swaps_again.rst``) is run 54's route of the
final revision with the threshold-voltage swaps of commit eebc854 in place of
its first ones (``eco``; commit 2d3301c gives the same figures), and sign-off.
Run 57 (``57_final_skew_floor.rst``) is the same database with the swaps of
commit 7ae3ae3 (the flavour step's operand floor) and sign-off.

Runs 58 and 59 (``58_final_early_clocks.rst``) are run 54's route of the
final revision with the threshold-voltage swaps and the early-clock steps:
run 58 with a first form of the step that read the port budgets once, and
run 59 with the step of commit 4f54992. Run 60 (``60_base_early_clocks.rst``)
is run 55's route of the base with the same step.

Run 61 (``61_base_resistance_aware_fitted_rc.rst``) is run 53's tree of the
base through the final revision's global-routing settings (resistance-aware
routing of the critical nets, the repair over the fitted RC) and the
locked-legaliser repair (``grt``, over the fitted estimate), their detailed
route (``route``, over the ECO stage's extraction, before the ECO) and the ECO
stage of commit 4f54992 (``eco``, over the stage's extraction; its hold is at
FF), and sign-off, whose hold fails at TT and FF.

Run 62 (``62_base_hold_mend.rst``) is run 61's route of the base after the
slew and hold session, through the threshold-voltage session of commit
1701049 (the hold mend and the wider skew limit; ``eco``, over the stage's
extraction, its hold at FF), the final stage, views and sign-off.

Runs 63 and 64 (``63_final_launch_sizing.rst``) are run 54's route of the
final revision through the ECO stage of commit fab4d6e, with the operand
launches sized up and their nets routed again (``eco``, over the stage's
extraction, its hold at FF), and sign-off, whose clock-pin slew fails at TT;
run 64 is the same database with the operand swaps kept, not signed off.
Run 65 (same record) is run 54's slew-repaired database, the one of run 59,
through the threshold-voltage session of commit 1701049 (``eco``), not
signed off.

Run 66 (``66_final_operand_logic_sizing.rst``) is run 54's route of the
final revision through the ECO stage of commit 95b2661, with the logic cells
on the worst operand reads sized up and their nets routed again (``eco``,
over the stage's extraction, its hold at FF), the final stage, views and
sign-off.
