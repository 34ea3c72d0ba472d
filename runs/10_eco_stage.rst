Run 10: ECO stage on run 09's routed database
=============================================

Run 09's clean build, routed by commit 5a6e313, then ``make final
NUM_CORES=14`` with ``flow/eco.tcl`` as of commit 64518f4 (the ECO stage and
its fixes after run 09), then, at commit 19eeb96 in the same clone,
``make views``, ``signoff run signoff/history_unit.toml --record`` and the
project's own checks. The constraints of commit 6ff3484 applied (scan inputs timed in the
flow, resets asynchronous in shift mode). Earlier tries of the stage stopped
on tool errors, each recorded in the commit that fixed it: extracted
parasitics annotated to one corner only, ``repair_clock_nets`` and
``insert_buffer`` stopping with a floating-point exception before the
legaliser was set up, GRT-0013 on a net merged by buffer removal, and a
detailed route that routed every net again over the old wires (1.3 million
violations).

ECO stage
---------

.. code-block:: text

   eco: 7 nets renamed away from instance names
   eco: before repair                      (extracted, as sign-off)
   worst slack max -508.1
   worst slack min -25.3
   tns max -56276.9
   eco: global routing estimates
   worst slack max -581.2
   worst slack min -17.1
   [INFO RSZ-0038] Inserted 147 buffers in 91 nets.          (repair_design)
       final |  0 | 1909 | 127 | 7 | 133 | +0.3% | -61.318 | ... | 37 | walk.stage_gate.integrated_gate/ENA
   [INFO RSZ-0032] Inserted 391 hold buffers.
   eco: 7014 nets changed; every signal net is routed again
   router violations by pass: 34738, 9435, 7978, 430, 39, 1, 1, 0
   eco: after repair                       (extracted)
   worst slack max -43.5
   worst slack min -8.7
   tns max -3309.0

The stage took 52 minutes at 14 threads, 40 of them in detailed routing. The
split of long clock leaves found no leaf over 150 um in its session, so the
walk leaf of run 09 kept its slew.

Sign-off
--------

.. code-block:: text

   PASS  placement, size, structure, grid, bench, design, equiv, coverage, crossings,
         macros, rtl, power, parasitics, corners, gatesim, mutants, constrained,
         exceptions, sdc, goals
   FAIL  slack        setup/func/SS: -0.046215 ns, operand_select_valid[0] to
                      registers.operand_line[787]; 203 of 15665 endpoints miss
                      setup/func/TT: -0.005564 ns; hold/func/FF: -0.007958 ns (20 endpoints)
                      hold/shift/*: -0.0516 ns, scan_in[0] to counters...count[31]/SI
   FAIL  electrical   slew/func/FF: 90 pins over; worst _083955_/B 0.5792 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 128.79 ps (at most 60), walk.read_value[243]/CLK;
                      port_skew/func/SS/clk 56.2 ps (at most 58.8): passed
   FAIL  ir           drop/VDD: 3.0523 % (at most 3), 21.4 mV at meta_bank[1]
                      drop/VSS: 4.6393 % (at most 3), 32.5 mV at meta_bank[2]
   FAIL  routing      38,505 markers: corner spacing on M2 to M7, minimum area on M2 to M6
                      note: no wire has a patch: extract_parasitics drops them, so write
                      the database and the DEF before it
   FAIL  drc          V1.M2.EN.2 19933, M3.S.6 2114, M2.S.6 538, V1.S.3 35, M2.S.2 1;
                      gds/wires: 7 wires, vias or pins of the database are missing from the GDS
   FAIL  lvs          gds/wires, as for drc
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL history_unit-base (not signed off)

Power on the bench's workload at TT: 112.5 mW, of it 92.5 mW in the SRAMs
(3 mW each from the specification, the rest from their Liberty), 5.7 mW in
the clock and 1.9 mW leakage. Every netlist check that stopped in run 09
(equiv, rtl, structure, crossings, gatesim, power) now passes.

Project's own checks on the final database:

.. code-block:: text

   PASS four-state
   SCAN SHIFT PASS after 2034 shift cycles   (8 chains, and the broken copy failed)
   pass    slvt share 27.4% (17666 of 64543 standard cells), limit 32%
   figure  core utilization 50.6% (cells 9385, taps 115, macros 2809 of 24320 um2)
   FAIL    operand read margin +19.2 ps (registers.slice[33].bit_slice.word[29].value$_DFF_P_/QN
           to operand_data[33]), limit +40.0 ps
   figure  insertion delay of clk at SRAM clock pins 298.6 min, 316.6 mean, 350.7 max ps over 12 pins
   figure  insertion delay of clk 315.5 min, 350.3 mean, 412.4 max ps over 7063 register clock pins
   figure  port register skew of clk 91.1 ps (321.3 to 412.4, mean 360.5, 51.9 ps off the mean at most)
   figure  hold buffers 2720, buffers 13910 in all

The targets bad-input test passed check_targets on this database: the one
slower cell it swapped cost too little (+42.7 ps left against 40). It now
slows every cell on the worst operand path (+15.0 ps, and check_targets
fails as it should, rerun on this database).

Diagnosis and what is open
--------------------------

- The routing, drc and lvs misses are the ECO's own: it wrote the database
  after ``extract_parasitics``, which drops the router's patches. The stage
  now writes first (commit after this run); its global routing now also takes
  pin access, the layer derating and the clock layers of the routing stage.
  Neither change has been through a run.
- Setup improved from -509.6 to -46.2 ps and hold at FF from -25.3 to
  -8.0 ps; the remaining misses are on the operand select registers and the
  walk stage gate's enable, and want a second repair pass over the new route.
- The IR drop misses by 0.05 points on VDD and 1.6 points on VSS at the
  metadata SRAMs in the north-west corner, with the bump columns of the
  plan. The grid or the bump placement over that corner needs another look.

With ``signoff/pending`` as committed, ``signoff run --only
slack,electrical,clocks,ir,routing,drc,lvs`` on this build reads ``OPEN`` for
each of those seven checks: every miss above has its row.
