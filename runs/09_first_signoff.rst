Run 09: first whole sign-off from a clean checkout
==================================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 5a6e313 (RTL of
a9fdea3, the flow with the own clock tree of run 08 and the fixed outline),
with an empty work folder: synthesis to GDS, the hand-off views, then
``signoff run signoff/history_unit.toml``. The clone lay outside the
project's parent folder, so the lock check had nothing to compare (N/A).

Flow
----

.. table:: Stages

   ===============  ==========  ==============================================
   Stage            Minutes     Result
   ===============  ==========  ==============================================
   synthesis        2           59,439 standard cells and 12 SRAMs
   floorplan        0.5         die 127.448 x 201.517 um (``DIE_AREA``)
   placement        6           as run 07
   tree             10          as run 08 variant D (2,194 hold buffers)
   global routing   15          no overflow
   detailed route   85          0 violations after 6 passes
   final, views     4           GDS, LEF, Liberty at slow and fast
   sign-off         8           ``SIGNOFF FAIL``
   ===============  ==========  ==============================================

The tree step repeated run 08 variant D to the digit at 8 threads (3 there),
and the router's passes ended at 31,990, 7,561, 6,902, 184, 24 and 0
violations.

Sign-off
--------

.. code-block:: text

   PASS  placement, size, design, grid, macros, bench, coverage, lvs, corners,
         mutants, drc, routing, constrained, exceptions, sdc, goals
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
         yosys exited with 1: .../layout/final.v:321286: ERROR: Cannot add cell
         `\sram_clock_delay_0' because a signal with the same name was already created
   FAIL  parasitics   7 of 64686 loaded nets have no or partial parasitics (unrouted or open?):
         sram_clock_root_0, sram_clock_root_1, sram_clock_root_2, sram_clock_delay_0, ...
   FAIL  electrical   slew/func/SS: 348 pins over; worst _092519_/A2 1.48 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.50965 ns, writeback_target[0] to
                      crossbar.held_data[19]$_DFF_P_/D; 1467 of 15665 endpoints miss
                      output_setup/func/SS: -0.089422 ns, registers.slice[31]...word[9] to
                      operand_data[31]; 51 of 343 endpoints miss
                      hold/func/FF: -0.025282 ns, writeback_result[248] to
                      registers.slice[56].bit_slice.word[10].value$_DFF_P_/D; 117 endpoints miss
                      setup/shift/SS: -4.3675 ns, rst_n to node.u_core_reset_sync.first$_SDFF_PP0_/D
                      hold/shift/FF: -0.053435 ns, scan_in[0] to counters...count[31]/SI; 123 miss
   FAIL  clocks       slew/func/TT: 130.89 ps (at most 60), walk.read_value[243]$_DFF_P_/CLK
                      port_skew/func/SS/clk 0.058705 ns (at most 0.0588): passed
   ERROR record       runs/signoff.csv has no row for history_unit-base
   SIGNOFF FAIL history_unit-base (not signed off)

Routing figures: 840.8 mm of signal wire (M2 104 mm, M3 248 mm, M4 157 mm,
M5 173 mm, M6 84 mm, M7 75 mm), 1,044,264 vias, 0 router violations. DRC ran
258 rules on 55 of the die's 273 windows with no violation; 69,374 markers in
18 rules that stock blocks break too were not judged. LVS traced the GDS's
metal to every pin (ASAP7 has no device extraction). Coverage 100% of lines
and branches, mutants 30 of 30 and 20 of 20, goals met (retire rate 4.0,
first restore 5 cycles, walk overhead 4 cycles).

Diagnosis
---------

- The SRAM taps of run 08 named each new net like the buffer that drives it.
  OpenROAD accepts that, but no Verilog reader does, so every check that reads
  the final netlist stopped, and the SPEF's parasitics for those seven nets
  were not matched.
- The flow repairs timing at placement and after the tree only, over
  estimated parasitics (the repair after global routing is skipped since
  run 06). Routed, a few nets detoured: ``net22168`` (11 sinks within a
  92 um span) has 501 um of wire and 0.68 ns of wire delay, which made the
  setup miss of -510 ps and the slew misses. Hold moved by up to 25 ps.
- Scan inputs were held at 0 in the flow's constraints, so they never got
  hold repair, and shift mode missed hold on them at FF.
- Shift mode timed ``rst_n`` as a core input with the 5 ns shift budget, and
  the path into the ring-side synchronizer then counted that budget against
  its crossing bound of one core period.
- One leaf of the walk registers' gated tree spans 87 um with 168 um of wire
  (clock slew 131 ps at TT); every other clock wire is under 135 um.

Fixes
-----

Commit 6ff3484 and after: an ECO stage (``flow/eco.tcl``, ``make eco``,
between routing and the final stage) renames nets away from instance names,
repairs clock wires over 150 um, slew, setup and hold over global-routing
estimates, and routes the changed nets again; the flow's constraints time
the scan inputs; shift mode treats both resets as asynchronous inputs with a
bound; the tree names its new nets apart from their buffers. Run 10 applies
the ECO stage to this run's routed database.
