Run 53: both revisions rebuilt with the retire and walk control mended
=======================================================================

Commit 9c3b16f changed the retire and walk control of both revisions. A fault
at the head reads its metadata word, and so raises its request, only at edges
that allow retirement, and the walk holds retirement only for a redirect that
it accepts. The bench's new checks (runs ``fault`` and ``nested``) and the
walk figures from the worst case came with commit eade1ac. On the RTL of
commit 6f1b0d9 the new checks fail, and on 9c3b16f they pass in both
revisions:

.. code-block:: text

   6f1b0d9: BENCH ERROR fault cycle 2570 fault at the head from h raised at h+3, redirect at h+1 undoing 0, expected h+4
   6f1b0d9: BENCH ERROR fault cycle 2591 fault slot allocated at E0 of a redirect that undoes nothing raised at E2, expected E3
   6f1b0d9: BENCH ERROR nested cycle 1928 retire_count 0 in the cycle after E6, expected 1 (walk end, redirect to 050 at E5)
   6f1b0d9: BENCH ERROR nested cycle 1954 retire_count 0 in the cycle after E2, expected 1 (walk end, redirect to 05f at E1)
   9c3b16f: fault at the head from h, redirect at h+1 with 0 slots undone, walk ended at h+2, request at h+4
   9c3b16f: fault slot allocated at E0 of a redirect that undoes nothing, request raised at E3
   9c3b16f: redirect to 050 with 3 slots undone, second redirect at E5, first slot retired at E6
   9c3b16f: fault walk of 191 slots from lane 3 over 49 rows, restores at E5 to E53

The working folders of the earlier runs were gone again, so the routed
databases of runs 37 and 52 could not take the change as an ECO. Both
revisions were laid out again from fresh clones of commit 9c3b16f, each with
an empty ``HOME``: the base by ``make signoff NUM_CORES=11`` and the final
revision by ``make grt VARIANT=final NUM_CORES=4`` beside it. A detailed route
needs about 35 GB, so the final revision's route has to wait for the base's.

Base: make signoff of commit 9c3b16f
------------------------------------

Synthesis gave 10,678.5 um2 by Yosys's count, against 10,672 um2 for the RTL
of commit a9fdea3. Placement took 10 minutes and the tree 8. Global routing
needed 41 minutes and three rounds of extra iterations, and dropped the
non-default rule of a few clock nets (``GRT-0273``), as run 26 did. The
stage's repair then ended far from run 26's:

.. code-block:: text

   grt repair: before repair (global-routing estimates)
   worst slack max -513.9
   final | 1 | 2538 | 322 | 27 | 292 | +0.7% | -50.237 | -956.3 | -561.7 | 444 | registers.register_gate\[5\].gate.integrated_gate/ENA
   [INFO RSZ-0032] Inserted 157 hold buffers.
   max displacement           31.5 u
   grt repair: after repair (global-routing estimates)
   worst slack max -88.1
   worst slack min -2.7
   tns max -2309.5
   [INFO GRT-0018] Total wirelength: 1033329 um

Run 26 read -464.3 ps before the repair and -26.9 ps after it. In a report
of the saved database (-75.3 ps), the worst path runs from
``writeback_valid[0]`` to the read enable of capture SRAM 6. Two of the hold
repair's BUFx2 sit on it, one of them driving 14.3 fF to the SRAM pin with a
94.7 ps slew, and the SRAM's clock arrives 90 ps before the clock arrival
to which the input's delay is referenced. The next paths, -37 to -31 ps, run from the writeback
target and valid pins to register gates 5, 8 and 20. No pin was over the
slew limit.

The detailed route took 2 h 23 min at 11 threads, with a peak of 34.1 GB. The
router's reports read 36,358, 9,226, 9,101, 663, 60, 15, 9, 9 and 0
violations. Over the ECO stage's extraction of the routed original, a
timing session reads:

.. code-block:: text

   worst slack max -68.6
   worst slack min -10.8
   tns max -4819.7
   capture_bank[6].memory.memory/ren_in (fakeregfile_64x64)          1338.3 1406.9  -68.6 (VIOLATED)
   capture_bank[5].memory.memory/ren_in (fakeregfile_64x64)          1338.2 1394.3  -56.1 (VIOLATED)
   registers.register_gate[8].gate.integrated_gate/ENA (ICGx1_ASAP7_75t_L) 1254.1 1305.1  -51.0 (VIOLATED)

The worst path is the one from the global-routing stage. Its two hold
buffers take 81 ps, and the last of them drives 14.2 fF with a slew of
95.7 ps. Run 26's route read -18.1 ps at the same point.

The ECO stage stopped ``make signoff`` in its slew and hold session, at
the useful-skew step's choice of registers:

.. code-block:: text

   eco_slew: before repair (extracted parasitics)
   worst slack max -77.6
   worst slack min -12.6
   eco_slew: worst hold slack -12.6 ps, to be repaired
   Error: eco_slew.tcl, 98 invalid command name "NULL"

The step walks the endpoints of failing setup paths and takes each one's
cell. On run 52 every such endpoint was a register. Here the operand outputs
fail too, and a port has no cell. Commit d63f6d6 skips ports. On the same
routed database the step then chooses 418 of the 839 registers that end
setup misses. It leaves out 370 that would come more than 30 ps after the
mean, 50 for their outgoing paths and 1 for hold. The ECO stage of that
commit was started again on run 53's route at 15:00. Its slew and hold
session put a BUFx2 on the clock pin of each of the 418 registers and 137
hold buffers, and then read worse than before, over the extracted parasitics
with placement estimates on the changed nets:

.. code-block:: text

   eco_slew: 418 skew buffers; worst hold slack -12.6 ps, to be repaired
   [INFO RSZ-0032] Inserted 137 hold buffers.
   eco_slew: after repair (extracted parasitics; placement estimates on the changed nets)
   worst slack max -99.1
   worst slack min 10.0
   tns max -34103.8

The step checks each register alone: its clock against the mean, its
outgoing paths and its data pin's hold, each with a fixed delay estimate.
On run 52 it took one register. With hundreds taken at once, the paths
between skewed registers and the estimate's error add up, and the TNS went
from -10.3 to -34.1 ns. The paths behind this were not read. That session
was stopped in its new route.

Commit 2b15b6a judges the step's buffers together: it puts them in, reads the
worst setup slack and the TNS, takes them out and reads both again, and keeps
them only where both read better with them. The first edit drops the leaf
nets' extracted parasitics, so both readings take those nets over placement
estimates. The ECO stage of that commit, run on run 53's route from its first
session (extraction, the router's check, then slew and hold), read:

.. code-block:: text

   eco_skew: 839 registers end setup paths under 0.0 ps; clk register mean 345.9 ps
   eco_skew: 418 registers taken; left out: 370 that would come more than 30.0 ps after the mean, 50 for their outgoing paths, 1 for hold at their data pin, 0 not on a clock net
   eco_skew: with the 418 buffers worst -99.1 ps, TNS -34103.9 ps; without them worst -73.4 ps, TNS -9823.8 ps: not kept
   [INFO RSZ-0032] Inserted 121 hold buffers.
   eco_slew: 121 cells added, 0 resized; 242 nets changed lose their wires and are routed again

The new route of the 242 nets stopped once on pins without an access point
(``DRT-1231`` on ``net24209`` and ``net26748``, a flip-flop's scan-enable
pin beside a new hold buffer). The second attempt, with those nets' wires
taken out too, ran from 16:13 to 17:13 at 11 threads with a peak of 38.9 GB;
its router read 3,681, 464, 405, 30, 4, 4 and 0 violations and found no
antenna violation. The threshold-voltage swaps then read:

.. code-block:: text

   eco_vt: before the swaps (extracted parasitics)
   worst slack max -77.3
   worst slack min 8.3
   tns max -9894.0
   eco_vt: 106 buffers on late branches over +35.0 ps, 106 to SLVT
   eco_vt: setup pass 1: 1254 paths under +5.0 ps, 2522 cells to SLVT, worst -55.7 ps
   eco_vt: after the setup swaps
   worst slack max -55.7
   worst slack min 5.0
   tns max -5369.6
   eco_vt: 2522 setup swaps; SLVT 20723 of 66849 standard cells (31.0%)

The swaps stopped at the 31% cap that the stage keeps under the
specification's 32%. The final stage and the views followed (``make views
NUM_CORES=4`` in the same clone, 17:16 to 17:29).

``signoff run signoff/history_unit.toml --record`` in the same clone, with
nothing heavy beside it (19:39 to 19:52; two earlier attempts beside the
final revision's detailed route were stopped when the machine ran short of
memory), read:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 185 s
           fail setup/func/SS: -0.052069 ns (at least 0), writeback_target[6] to registers.register_gate[5].gate.integrated_gate/ENA; 395 of 15665 endpoints miss, by 3.738 ns in all
   FAIL  clocks       15 of 16 items passed, 753 s
           fail port_skew/func/SS/clk: 0.060794 ns (at most 0.0588), registers.slice[31].bit_slice.word[26].value$_DFF_P_/CLK at 0.3786, mean 0.3178; 2 of 3790 port registers over
   SIGNOFF FAIL history_unit-base (not signed off): 25 passed; failed: clocks; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock beside it, so signoff's lock check had nothing to
compare there. Setup at TT and FF passes (+61.0 and +85.1 ps), hold passes at
every corner (+20.6, +10.4 and +5.0 ps at SS, TT and FF), the operand outputs
by 3.1 ps at SS, and the port-register skew at TT and FF (53.9 and 52.2 ps).
The skew at SS fails by 2.0 ps on two registers: the ECO stage's branch swaps
took the latest register from +81.5 to +63.5 ps over the stage's own mean of
clk's registers, and it stayed the latest. A timing session of the final
database at SS, with the SPEF read ahead of the constraints, shows that
register's clock path: on register gate 26's gated tree every buffer from the
gate down is SLVT already, and the last level
(``clkbuf_3_4__f_registers.register_gate[26].gate.gated_clk``, a BUFx24 into
nine pins) takes 73.8 ps with its input wire, against 29.7 and 37.8 ps for the
two levels above it. The register's clock arrives at 407.4 ps in that session
(378.6 ps in signoff's report), and the
swaps have nothing left on that branch. Slew, capacitance, IR drop (2.04% and 1.94%), routing (858.4 mm, no
violation), DRC, LVS, power (77.4 mW) and the netlist checks pass.

The project's checks in the same clone: the four-state reset check and the
scan shift pass (7 chains of 1,009 core flops and 280 ring flops), each with
its broken copy failing; the starting utilization is 44.1%. ``make targets``
reads 31.0% SLVT, fails the operand read margin at +3.1 ps
(``registers.slice[49].bit_slice.word[21]`` to ``operand_data[113]``, an open
item), and gives the register-file clock leaves a mean of 354.5 ps;
``make targets_bad_input`` passes. Excerpts and the picture were written in
that clone.

Final revision: the global-routing stage
----------------------------------------

The final revision's tree went through the global-routing stage of commit
9c3b16f (resistance-aware routing, the repair over the fitted wire RC) in
58 minutes at 4 threads. Its repair reached -30.5 ps by its own count, with
the operand outputs held 25 ps short, and the stage then read -139.5 ps over
its estimate, against run 48's -7.9 ps:

.. code-block:: text

   final | 2 | 1643 | 106 | 14 | 82 | +0.2% | -30.537 | -308.8 | -2458.9 | 1419 | registers.register_gate\[6\].gate.integrated_gate/ENA
   [INFO RSZ-0032] Inserted 1 hold buffers.
   max displacement           32.7 u
   grt repair: after repair (global-routing estimates)
   worst slack max -139.5
   worst slack min 0.9
   tns max -7912.7

A report of the saved database (-146.7 ps) shows where it goes. The path from
``writeback_target[18]`` to register 6's storage crosses a net from a BUFx5
into 20 pins, whose far pin sees a slew of 375 ps and 124 ps of wire, and the
stage ends with 17 pins over the 320 ps slew limit (up to 394 ps), all on
nets of that kind. The stage repairs slew and capacitance only before its
setup repair, and the setup repair's moves and the legaliser left these
nets over the limit. Commit 1903983 adds one more repair of slew and
capacitance, with a new legalisation, where a pin is over its limit after the
hold repair. The base's stage of run 53 ended with no pin over the limit, so
the step changes nothing there.

The stage of commit 1903983, run again on the same tree at 4 threads in
67 minutes, repeated the setup repair exactly, added 171 hold buffers and
then buffered the 17 pins:

.. code-block:: text

   grt repair: 17 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0038] Inserted 17 buffers in 15 nets.
   grt repair: after repair (global-routing estimates)
   worst slack max -100.2
   worst slack min 0.9
   tns max -11200.4

The worst path then runs from ``writeback_target[12]`` through the target
decode to the crossbar's held data (``crossbar.held_data[141]``, -107.4 ps in
a report of the saved database). On it, a BUFx6f drives 61.6 fF into a second
BUFx6f whose 14 loads take 89.3 ps. This is the same decode that the base's
misses cross. The stage read -7.9 ps on run 39's tree (run 48), and about
100 ps worse here. Over placement's estimate, the tree of commit 9c3b16f reads
only -13.7 ps on this endpoint, so the loss comes with the global routes. The
first BUFx6f's net (``net21789``) is a node of placement's buffer tree. It
reaches seven loads spread over 70 um of height (103 um of half-perimeter),
and its wire capacitance is 31.5 fF over placement's estimate and 55.8 fF
over the global routes.
Placement spread the new synthesis's decode buffers differently, and neither
repair at this stage undoes that. The database was not routed: it is about
100 ps from closing, and the base's route held the memory that a route
needs.
