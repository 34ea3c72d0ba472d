Run 08: own clock-tree set-up and routing layer derating
========================================================

RTL of commit a9fdea3. Each variant below starts from run 07's placed
database (the committed flow, ``3_place.odb``) and runs ``make cts`` at 3 or
4 threads in a work folder of its own; the last variant is the flow committed
at 5a6e313. Figures are the repair's own lines from the tree step's log and
``scripts/check_targets.tcl`` on the tree database (SS, ``func``, placement
parasitics with clock wires estimated as M5).

Diagnosis from run 07
---------------------

- The platform estimates clock wires at 51 ohm/um, while the tree is meant to
  run on M5 (19 ohm/um), so the tree was built and timed as far slower than it
  is: insertion 408 to 524 ps.
- The tree builder put the 24 SRAM clock pins on a macro tree balanced to the
  register leaves. With the SRAMs' 50 ps hold time at FF that cost thousands
  of hold buffers at the SRAM pin faces (design review R11).
- Global routing printed ``Global adjustment: 0%``: the layer adjustment that
  the floorplan step sets doesn't reach the routing session, so global routing
  counted every track as free and left the congestion to the detailed router.

Changes
-------

``flow/clock_tree.tcl`` (before the tree) sets the clock wire estimate to M5
and takes the SRAM clock pins off ``clk``. ``flow/cts.tcl`` with
``flow/clock_taps.tcl`` (after the tree) inserts delay stages ahead of the 32
register-file clock gates, feeds the SRAMs from taps about 40 ps ahead of the
mean register arrival, reads the constraints again and repairs with the
operand outputs held to a budget 40 ps short of their own.
``flow/global_route.tcl`` derates M2 to M7 by 0.5, 0.4, 0.3, 0.3, 0.2 and 0.2
and routes clock nets on M5 and M6.

Variants
--------

.. table:: After the tree, SS, ``func``

   ==  =========================================  ===========================  ======  ========  ===========
   ID  Variant                                    Setup after repair           Hold    Operand   Port-reg.
                                                                               bufs    margin    skew
   ==  =========================================  ===========================  ======  ========  ===========
   A   M5 estimate, SRAM taps, operand budget     -32.2 ps (17 endpoints,      2,749   +84.8 ps  138.6 ps
                                                  register gate ENA)
   A'  as A without ``-balance_levels``           identical to A up to the     \-      \-        \-
                                                  repair (stopped)
   B   A and one BUFx2 stage ahead of each        -9.0 ps (4 endpoints)        2,465   \-        \-
       register gate
   C   A and two stages                           -0.05 ps (2 endpoints)       2,268   +38.5 ps  146.9 ps
   D   C with taps searched per round against     -2.9 ps (2 endpoints,        2,194   +38.1 ps  77.3 ps
       the late mean, and delay stages (5a6e313)  ``operand_line`` D)
   ==  =========================================  ===========================  ======  ========  ===========

Run 07 for comparison: -11.2 ps, 6,306 hold buffers, +16.8 ps, 111.8 ps.

Variant A: the worst path ran from ``writeback_target[2]`` to the enable of
``registers.register_gate[3]``. Each gate's 64 registers span the register
file, so its own subtree is about 170 ps deep and the gate's clock pin is
among the earliest sinks of the tree; the enable's budget loses that depth.
One BUFx2 stage moved the gated branches 22 ps later, two moved them 41 ps
(``clock taps: after the gate delays: register-file branches at 379.1 to
384.8 ps (late), mean register arrival 361.3 ps`` in variant D).

Variants A to C fed each SRAM group from the tree net with the nearest
estimated arrival, compared with the mean arrival taken midway between early
and late. That compared late macro arrivals with a mid mean, and the taps
chosen on the tree's upper nets loaded them with long wires, which slowed
every register: at the end of variant C the SRAM clocks were 75 to 100 ps
ahead of the mean (port-register skew 146.9 ps). Variant D compares late with
late, re-measures the mean in each round and adds BUFx2 stages ahead of a
root that is still early:

.. code-block:: text

   sram clock: mean register arrival 361.3 ps, macro clock wanted at 321.3 ps
   sram clock: sram_clock_root_0: 1 delay stages
   sram clock: sram_clock_root_1: 1 delay stages
   sram clock: sram_clock_root_2: 2 delay stages
   sram clock: capture_bank\[6\].memory.memory at 332.9 ps, 36.7 ps ahead of the mean
   sram clock: capture_bank\[2\].memory.memory at 334.9 ps, 34.7 ps ahead of the mean
   sram clock: meta_bank\[2\].memory.memory at 327.4 ps, 42.1 ps ahead of the mean

Variant D, ``scripts/check_targets.tcl``:

.. code-block:: text

   pass    slvt share 26.7% (16995 of 63736 standard cells), limit 32%
   figure  core utilization 50.2% (cells 9276, taps 115, macros 2809 of 24320 um2), starting point 44%
   FAIL    operand read margin +38.1 ps (registers.slice[61].bit_slice.word[1].value$_DFF_P_/QN
           to operand_data[61]), limit +40.0 ps
   figure  insertion delay of clk 328.8 min, 370.0 mean, 407.0 max ps over 7075 register clock pins
   figure  port register skew of clk 77.3 ps (328.8 to 406.2, mean 378.0, 49.2 ps off the mean at most)
   figure  hold buffers 2194, buffers 13103 in all

The port-register figure counts the SRAM clock pins, which are on port paths
and stand 35 to 42 ps ahead by design; the repair's own setup figure met the
operand budget, and the 1.9 ps that ``check_targets`` reads below it comes
from its own session's reference register.

Routing layer derating
----------------------

Global routing of run 07's tree with ``flow/global_route.tcl`` needed about
25 extra iterations (10 minutes) and ended with no overflow:

.. code-block:: text

   M2              388472        208684           53.72%             0 /  0 /  0
   M3              604479        412617           68.26%             0 /  0 /  0
   M4              538698        239762           44.51%             0 /  0 /  0
   M5              545752        316967           58.08%             0 /  0 /  0
   M6              474380        160899           33.92%             0 /  0 /  0
   M7              479735        151912           31.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1045071 um

The detailed router (8 threads) then ended its first two passes at 33,356
and 8,286 violations, against 46,212 and 14,959 in run 06 without the
derating; the first pass took 18 minutes and the second 31, at 27 to 31 GB.
Most of what was left lay on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8286.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    224      0    197      0     17      0     33      0
   EOL                  0    415      0    145      0    152      0     25      0      6      0      0
   Metal Spacing      815    156      0   1193      0    186      0     35      0     14      0      0
   Recheck              6    181      0    117      0     13      0      1      0      0      0      0
   Short                0    297      6    250      3    185      2     22      0      6      0      2
   eolKeepOut           0   2247      0    498      0    714      0     99      0     24      0      0

That run was stopped after its second pass to free memory for the rebuild of
the committed flow from a clean checkout, which routes the new tree.
