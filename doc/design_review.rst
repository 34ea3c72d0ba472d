Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and again after its first fixes (cases S1 to S4). The specification's changes
were then reviewed again by a reviewer who saw only the statement of work and
the changed specification (cases T1 to T14), and once more after the writeback
drop was moved to a registered flag (cases T15 to T20). The model of the bump
pads in the IR analysis was reviewed in the same way (cases U1 to U6). The
final revision's specification was then reviewed by a reviewer who saw only the
statement of work and the changed specification (cases V1 to V14), and its
bench found one more (V15). The parity slices' own clock gates were reviewed
the same way (cases W1 to W8). Each finding below was shown with a concrete
failing case. The fixes are part of the
specification.

.. table:: Findings

   ====  ========  ===========================================================  ===========================================================  ==========================================================
   ID    Severity  Failing case                                                 Fix                                                          Covered by
   ====  ========  ===========================================================  ===========================================================  ==========================================================
   R1    serious   Slots 50 and 52 write r5 on ports 0 and 1 in one cycle.      Core rule 3. The outcome when it is broken is specified      bench assertion on the core model, bench run test=rules
                   Both capture the older value, so a redirect at slot 51       (highest port written, every port captures the old value).
                   restores the wrong value.
   R2    serious   A redirect one cycle after its branch completes lets the     Core rule 4. Retirement stops from the edge that samples     bench assertion on the core model, bench run test=rules
                   branch and three wrong-path slots retire first.              a flush.
   R3    serious   The bound ignored values still in the capture registers.     Valid capture registers count as occupancy, and the          bench assertion in overflow_queue, bench run
                   Four bank-0 writebacks a cycle from 28 pending slots         specification proves the bound for the pipeline as built.    test=collision
                   reach 17 entries.
   R4    serious   A redirect to an older slot extends a walk that then reads   Per-slot capture-pending bit. A group is read only with      bench run test=nested
                   slots whose captures are still queued.                       none pending, at a start and in every extension.
   R5    serious   Ring reads return the previous snapshot, and multi-byte      A snapshot is a ring write, copied into a ring-domain        bench run test=ring
                   counters tear while the core rewrites them.                  buffer that the core never writes.
   R6    serious   Read checks in the final revision fire on reads of           ``operand_select_valid`` in both revisions, and core rule    bench run test=operand, final revision four-state
                   unwritten registers after power-up.                          5.                                                           simulation of ``machine_check``
   R7    serious   A core reset alone returns the core's mode copy to its       The core side asks for the mode word after its reset, and    bench run test=core_reset
                   defaults while the ring keeps the old settings.              ``dispatch_ready`` waits for it.
   R8    serious   An asynchronous reset reaches 6,000 synchronously reset      Both reset edges are synchronized, and ``dispatch_ready``    bench run test=core_reset, bench run test=ring_reset,
                   flops untimed, and ``dispatch_ready`` stays high into the    falls one cycle before the logic resets.                     signoff crossings check
                   resetting edge.
   R9    serious   The operand read needs 353 to 392 ps against 376 ps.         Decode in the input cycle, one-hot select registers at the   signoff timing, setup at SS (at least 40 ps on operand
                                                                                array middle, word lines on M7, SLVT read slices.            paths)
   R10   serious   The SRAM strip drops 22 mV against 21 mV with the bump       A VDD and a VSS bump column over the SRAM columns, M8 and    signoff ir with bump sources
                   column 49 um away.                                           M9 straps at 30% or more per rail.
   R11   minor     SRAM clock pins on the balanced tree need 1,300 to 2,000     SRAM clocks from a tap about 40 ps early, ``wmask_in``       signoff timing, hold at FF, hold buffer count in the run
                   hold buffers at FF.                                          tied high.                                                   record
   R12   minor     Two drains per bank need eight queue read ports and about    One drain per bank, later replaced by S1. The crossbar is    first synthesis cell count per unit
                   14,000 cells.                                                estimated at about 14,000 cells again.
   R13   minor     A first restore at E6 passed the walk goal.                  Figure ``first_restore_cycles`` with a goal of at most 5.    bench run test=walk, its FIGURE lines and the goals check
   S1    serious   With one drain per bank, two banks with 28 pending slots     Two drains per bank when it has no new capture, and a        bench assertion in overflow_queue, bench run
                   each, written four per cycle first in bank 0 and then in     proof that the queue then grows only while one bank holds    test=collision (two-bank order)
                   bank 1, reach 21 queue entries.                              all values above two.
   S2    serious   The clock-gate force-on bit writes every register each       Bit removed from the mode register. Only ``scan_enable``     bench run test=ring (mode bits read back), bench run
                   cycle, overwriting values that no slot records.              opens the gates.                                             test=random +seed=1
   S3    serious   A core reset during a snapshot clears or rewrites the        The holding register is not reset. An overlap status bit     bench run test=ring (snapshot overlapping a core reset)
                   holding register while the ring copies it, and the torn      marks the result, and a snapshot requested during a reset
                   values read as valid.                                        completes without the core.
   S4    minor     "Held" operand data cannot be held. The output follows       ``operand_data`` is valid only in the cycle after a valid    bench run test=operand
                   later writes of the selected register, and after a reset     select, shows the last selected register otherwise, and
                   it shows an unknown register.                                reads 0 after a reset until the first valid select.
   T1    serious   Four writing lanes a cycle written back 22 cycles later      Bound per bank, max(x_b, 2) + ceil(P_b/2) <= 16, with P_b    bench assertion in overflow_queue, bench run test=workload
                   give one capture per bank and 22 pending slots per bank.     counting only slots with the writes-register flag. Proof     (writeback latency 22) and test=collision
                   The total bound reads 4 + 11 + 2 = 17 and stops dispatch     restated. Full rate holds up to 28 cycles from allocation
                   with the queue empty.                                        to writeback.
   T2    serious   Slot 28 wrote r5. A walk to flush point 30 has read row 7    A row already read is read again for the slots between the   bench run test=nested (extension after the old flush
                   when a redirect to slot 25 extends it. Continuing at row 6   new and the old flush point, after its first restores. A     point's row was read)
                   never restores slots 28 and 29, so r5 keeps the wrong        row not yet read is read once.
                   value.
   T3    minor     A redirect may name a lane allocated at E0, yet the text     Lanes allocated at E0 follow the general rule. The tail      bench run test=nested (redirect to a lane allocated at E0)
                   undid every such lane.                                       after the walk is flush_tag + 1.
   T4    minor     A writeback during a walk whose capture collides in a row    At least one cycle, longer while a capture is pending in a   bench run test=nested (loaded queue)
                   still to be read delays the walk by more than the stated     group still to be read.
                   one cycle.
   T5    minor     The overlap bit had no clear condition, no window in ring    Cleared at the start, set over edges r to s + 2, and set     bench run test=ring (snapshot overlapping a core reset)
                   edges, and no rule for a snapshot that starts while the      for a snapshot that starts while mode ready is low.
                   post-reset mode request is pending.
   T6    minor     A snapshot requested during a core reset before any          The buffer is loaded with 0, and complete and overlap are    bench run test=ring
                   snapshot copies a holding register that was never written,   set.
                   unknown in four-state simulation.
   T7    minor     The core's mode values between a core reset and the arrival  Retire width limit 4, counter enable 1, counter clear 0.     bench run test=core_reset (modes read back)
                   of the mode word were not given.
   T8    minor     Which input edges around a core reset are taken was stated   Inputs are taken to edge j+2, ignored from j+3 to k+2 and    bench run test=core_reset (dispatch offered in every cycle
                   only for the end of the reset.                               taken from k+3.                                              around it)
   T9    minor     Counters for dropped lanes, ignored redirects and walk       Boundaries stated for each counter and for status bit 3.     bench run test=ring, bench run test=random +seed=1
                   cycles, and the end of mode transfer busy, had no exact
                   boundaries.
   T10   minor     A redirect at the edge that ends a walk, and one naming an   The first is taken as during the walk. Core rule 8 excludes  bench run test=nested
                   undone slot, had no stated outcome.                          the second.
   T11   minor     The writeback budget ended at the register, but the write    Budget stated to the clock-gate enable.                      signoff timing, gating setup at SS
                   enable passes the undone-slot check and must meet the
                   setup of the clock gate, whose clock arrives early. About
                   475 ps remain, not 530.
   T12   minor     64 slices at 3 um fill the 192 um east edge and leave no     72 columns of 2.67 um, one free column after each byte.      floorplan, final revision placement in the base outline
                   room for the final revision's parity.
   T13   minor     A VDD and a VSS bump column 50 um apart cannot both lie      VDD and VSS columns interleaved 25 um apart, one of each     floorplan, signoff ir with bump sources
                   over the 30 um SRAM strip.                                   over the strip. Drop figure kept as an estimate.
   T14   minor     For a fault, E0 is two edges after the slot reaches the      The five cycles count from the flush, which for a fault is   bench run test=fault, bench run test=walk
                   head, so the first restore comes seven cycles after that,    the flush request.
                   not five.
   T15   serious   The tag compare that decided which writebacks to drop sat    Drops only from E1 to the end of a fault walk, from a        signoff timing, gating setup at SS, bench run test=fault,
                   between the late writeback inputs and the register clock-    registered flag. A fault undoes the whole window, and core   bench run test=nested
                   gate enables, and placement missed by 105 ps there (run      rule 7 keeps a redirect's undone slots free of writebacks.
                   02).
   T16   serious   A redirect in the cycle in which flush_request_valid is      Redirects sampled from E1 until a fault walk ends are        bench run test=fault (redirects at E1 and E2 of a fault)
                   high cannot be held back by the core, and had no outcome.    ignored and not counted. Core rule 8 allows them.
                   In a full window its tag compare was ambiguous.
   T17   minor     Core rule 7 forbade the writebacks at E1 of a fault that     Rule 7 allows a writeback for a slot that a fault undoes     bench run test=fault (writebacks at E1 dropped)
                   the drop exists for, so a bench that keeps the rule never    until the cycle in which flush_request_valid is high.
                   drove them.
   T18   minor     When the done and wrote bits clear was not stated, and a     The bits clear at allocation. A writeback at the edge of     bench run test=nested, bench run test=random +seed=1
                   writeback at the E0 of a redirect must still mark its        the undo still sets them.
                   undone slot for restore.
   T19   minor     A dropped writeback at E1 of a fault stalled the walk, so a  Dropped writebacks do not delay the walk.                    bench run test=fault (first restore with writebacks at E1)
                   loaded core pushed the first restore to E6.
   T20   minor     The outcome of two writebacks to one register still          Outcome restated for the two cases.                          bench run test=rules
                   described a mix of dropped and kept ports, which the flag
                   no longer allows.
   U1    serious   The M8 and M9 straps (1.6 um at 0.8 um spacing) break the    Fixed: straps of 1.6 um every 5.2 um (flow/pdn.tcl), 1.0 um  signoff drc and ir from run 19 on;
                   technology LEF's 1.0 um spacing for wires over 1.0 um wide   apart, 31% of each layer per rail. The grid is frozen for    the LEF rule has no check of its own
                   that run side by side over 1.8 um.                           both revisions.
   U2    serious   Only the bump columns' x was stated. A chip that puts the    The bump rows are stated in the integration notes (VDD at    integration notes, scripts/bump_sites.py
                   VDD rows at y = 37.5 um moves every bump 25 um, with the     12.5 um, VSS at 37.5 um, plus multiples of 50 um).
                   VSS margin 1.2 mV.
   U3    moderate  The pads are ideal sources, and the chip had no figure for   The block's current, the average bump current and its drop   integration notes
                   the drop in its bumps, pads and grid, which adds.            are in the integration notes, with the bump and pad drop
                                                                                to be budgeted by the chip.
   U4    moderate  3% of 0.7 V passes at 19.8 mV, but 19.8 mV is 3.1% of the    The limit is stated at TT (0.7 V), the power analysis's      signoff ir (TT)
                   0.63 V of SS.                                                corner.
   U5    minor     The feed-point script chose straps by x only, so a split     Straps must overlap the pad in y, and positions count from   scripts/bump_sites.py gave the same points on run 10's
                   strap would get points far from its pad, and it assumed a    the die's lower-left corner.                                 routed database before and after the change
                   die at the origin.
   U6    minor     The VSS pad spans x = 24 to 36 um, so only one of its        Figures corrected: strip x = 2 to 29 um, a third of each     integration notes, specification
                   straps lies over the SRAMs; the VDD pads reach 1 um past     layer per rail, the west overhang stated.
                   the west edge; strap cover is 33%, not 32%.
   V1    serious   An error logged at edge j+2 of a core reset was cleared      The error report unit and ``machine_check`` reset only from  bench run test=core_reset on the final revision (passes at
                   from the accumulator at j+3 before any report, and           the ring reset, taken into ``clk`` by a third synchronizer.  8700ba9), with a core reset while an error is in the
                   ``machine_check`` was high for one cycle. The 64-edge        Both resets are required at power-up, and the hold-off       accumulator, in the handshake and taken but not
                   hold-off after a core reset also failed below about 53 MHz   counter is removed. ``machine_check`` keeps its level        acknowledged, checking the log count and ``machine_check``
                   on ``ring_clk``.                                             across a core reset until the errors are taken.              up to a take
   V2    moderate  The interface lost an error not taken by edge j+3, while     With V1 a core reset loses no logged error. Both documents   bench run test=core_reset on the final revision (passes at
                   the specification let the ring node take it later, and the   give one window, in which reads and captures up to edge j+1  8700ba9), reads and captures at each edge from j to j+3,
                   read-check rule did not exclude reads selected at j+1 and    are checked and those at j+2 are carried out unchecked.      at several ``clk`` to ``ring_clk`` phases
                   j+2.
   V3    serious   r7 is upset and not read. A younger slot overwrites it and   Each capture is checked one cycle after its writeback        bench run test=parity on the final revision (passes at
                   a redirect undoes that slot, so the walk restores the upset  against eight old parity bits that the parity slices read    8700ba9), with a register written under an inject mask and
                   value with fresh parity and no check ever fails.             through the target lines, and logged with a source bit       overwritten by a younger slot that a redirect undoes,
                                                                                (0x05 bit 7). Upsets in the capture SRAMs and the queue      expecting a capture error with source 1 and a clean read
                                                                                stay unchecked.                                              of the restored value
   V4    moderate  After a scan test, scan data in the inject bit, the          Both resets at power-up and after every scan test, with      ``scripts/check_scan_shift.sh --after-reset`` on the final
                   accumulator and ``machine_check`` raised machine checks in   ``rst_n`` still low when ``ring_rst_n`` rises. The ring      revision's placed netlist (passes on run 20's), with every
                   a fault-free core after a core reset alone.                  reset clears the inject mask and the whole error path, and   flop filled at 1 and at 0 through the chains, the stated
                                                                                ``machine_check`` is ignored until both resets.              resets, then writes, checked reads and reads of 0x03 to
                                                                                                                                             0x07, expecting ``machine_check`` at 0 and the registers at
                                                                                                                                             0, and a copy with the inject mask's ring reset cut, which
                                                                                                                                             must fail and does; ``scripts/check_four_state.sh`` with
                                                                                                                                             ``VARIANT=final`` checks ``machine_check`` known and low
                                                                                                                                             once both resets have been applied
   V5    moderate  Software reads a count of 3, two more errors arrive, and     The clear is replaced by a take, at which one ``ring_clk``   bench run test=ring on the final revision (passes at
                   its clear then erases all five, so two errors are lost       edge copies the live log into 0x04 to 0x06 and empties it,   8700ba9), with a report at every ``ring_clk`` edge around
                   unseen.                                                      and a report at that edge goes into the emptied live log,    a take, the counts of the takes adding up to the errors
                                                                                so every error is in exactly one take.                       sent
   V6    moderate  At the edge that hands the accumulator to a report, the      At that edge the first error is taken from that edge's       bench run test=operand on the final revision (passes at
                   restarted accumulator could keep the old first error, so     errors, as at a count of zero. A row in the interface's      8700ba9), with errors at two consecutive log edges across
                   the log named r5 for an error in r9.                         meeting table states it.                                     a report edge and a take between the two reports, checking
                                                                                                                                             0x05 and 0x06 after each take
   V7    moderate  Inject inverted all eight parity bits, so the byte mask      An eight-bit inject byte mask in a ring register of its own  bench run test=operand on the final revision (passes at
                   always read 0xFF and a netlist with two byte results         (0x07), reset by the ring reset and carried in the mode      8700ba9), injecting each byte alone and each pair of bytes
                   swapped passed every test. The bit also sat in the           word, stated to be for test only.                            on every port, with 0x06 equal to the mask and 0x05 naming
                   functional mode register.                                                                                                 the port
   V8    moderate  A register loaded once and kept across a core reset has its  Core rule 5 holds from power-up. The written bits stay on    bench run test=core_reset on the final revision (passes at
                   written bit cleared, so its reads are never checked again,   the core reset with the rest of the check pipeline, and the  8700ba9), with a register written under an inject mask, a
                   and the scope of core rule 5 was not stated.                 interface states that a kept register is read unchecked      core reset, an unchecked read, then a new write under the
                                                                                until its next write.                                        mask and a failing read
   V9    minor     Ports 0 and 2 write r4 with port 3 idle, yet the text took   The highest-numbered writing port, for writebacks and        bench run test=rules on the final revision (passes at
                   port 3's data and parity, and the restore note (port 3       restores, in both documents.                                 8700ba9), with ports 0 and 2 writing r4 in one cycle and a
                   wins) was wrong for ports 2 and 1.                                                                                        checked read returning port 2's value without error
   V10   minor     A 6-bit counter cannot block the 64 edges k+3 to k+66 and    The counter is removed with V1.                              bench run test=core_reset on the final revision (passes at
                   release at k+67.                                                                                                          8700ba9), as for V1
   V11   minor     A write sampled near the edge at which the core takes a new  Writes sampled at that edge keep the old mask, and writes    bench run test=ring on the final revision (passes at
                   inject setting could use either setting, and the text did    sampled after a read of 0x02 shows bit 3 clear use the new   8700ba9), with a mask written, bit 3 of 0x02 polled, and
                   not say which.                                               one.                                                         registers written before and after it read and checked
                                                                                                                                             against both masks
   V12   minor     The 585 um2 came from a structural count set against a flat  The measure is stated (the flat netlist's cells and the      make utilization on the final revision's synthesized
                   one, and the SRAM area of the 48% was not stated. With the   SRAMs' LEF area over the core, 44.1% for the base, 944.7     netlist (scripts/starting_utilization.py, at most 48%),
                   flat factor and the SRAM outline the estimate could grow by  um2 to 48%). The estimate is rebuilt from the flat           47.2% at 8700ba9
                   about 32% before the limit, not 70%.                         netlist's cells with V3, with cheaper check structures,
                                                                                about 735 um2 and 47.1%.
   V13   minor     The subtree growth was booked on the select-register path,   Timing table with a figure for each added load, register     signoff timing at SS on the final revision's first clock
                   the added load on the write select lines and the             leaves at most 25 ps later than the base's at SS, separate   tree, and the register-leaf arrival against the base's in
                   ``machine_check`` branch were missing, and no fallback was   parity clock gates as the fallback, and a copy flop for the  ``make targets VARIANT=final`` (scripts/check_targets.tcl,
                   named.                                                       ``machine_check`` crossing.                                  seen to fail by ``make targets_leaf_bad_input``)
   V14   minor     A report taken before a ring reset and not yet acknowledged  With V1 the ring reset clears the core side as well. A       bench run test=ring_reset on the final revision (passes at
                   was to be logged again, but the core always sees the         report in its handshake at a ring reset is cleared on both   8700ba9), with a ring reset at each phase of a report
                   acknowledge first, so that outcome could never be reached.   sides and never logged again.                                handshake, checking that nothing is logged twice and that
                                                                                                                                             the log and ``machine_check`` are cleared
   V15   serious   Found by the final revision's bench, not by the review.      The error report unit's reset follows the ring node's own    bench run test=ring_reset on the final revision (passes at
                   With the error report reset taken from the ring_rst_n pin,   synchronized reset, so both sides are in reset together;     8700ba9; the pin-reset design fails it)
                   a ring reset of two ring_clk periods let the unit leave its  the interface's ring reset edges j' and k' count from the
                   reset before the ring node entered its own: a stale          ring node's reset.
                   acknowledge dropped the next report, and a stale error flag
                   raised machine_check with no error.
   ====  ========  ===========================================================  ===========================================================  ==========================================================

Parity clock gates
------------------

The final revision's first tree missed V13's limit (run 35), so the parity
slices took the fallback that V13 names: 32 clock gates of their own. The
review of that change found the cases below. The bench, coverage and mutants
of the final revision pass with the change (``signoff run`` with ``--only
lock,design,bench,coverage,mutants``: bench 16 of 16, coverage 3 of 3, mutants
2 of 2), and its layout was taken to global routing as run 38.

.. table:: Findings on the parity clock gates

   ====  ========  ===========================================================  ===========================================================  ==========================================================
   Case  Severity  Finding and failing case                                     Fix                                                          Covered by
   ====  ========  ===========================================================  ===========================================================  ==========================================================
   W1    serious   The text did not say where a parity gate takes its clock.    The parity gates take the same two delay stages as the       run 38 at the tree stage: parity clocks 408.3 ps mean at
                   Without the data gate's two delay stages, its clock pin      data gates (``flow/clock_taps.tcl`` finds both kinds), and   SS against 404.1 ps for the data slices over placement
                   comes about 41 ps earlier on the same enable, so a           the specification says so. Their subtrees route without      estimates; the enables' setup at global routing is in the
                   writeback could meet the data gate and miss the parity       the tree's non-default rule.                                 flow's repair (-41.4 ps worst after it, not an enable).
                   gate, writing data without its parity and raising                                                                         Signoff on a routed final revision with these gates has
                   ``machine_check`` on the next checked read.                                                                               not been run
   W2    minor     With parity leaves earlier than the data leaves, a capture   As W1: the parity leaves arrive with the data leaves. Hold   run 38 at the tree stage (parity 4.2 ps after the data
                   at the writing edge could take the new parity with the old   is repaired by the flow at every stage.                      on average); sign-off hold on a routed database with the
                   data and log a false error.                                                                                               gates is open
   W3    minor     The gating setup budget of about 475 ps does not follow      Not changed. The budget stays an estimate, and the           open; the enables are timed by the flow's repair at every
                   from the tree figures; by the document's own numbers it is   enables' setup is judged by timing at each stage.            stage and by signoff
                   55 to 95 ps less.
   W4    minor     Synthesis could merge the two gates of a register, which     The gate is a kept cell instance; the flow's tree stage      the synthesized netlist has 81 clock gates (32 data, 32
                   have the same inputs, and equivalence would still pass.      stops unless the final revision has exactly 32 parity        parity, 17 others); the tree stage's count stops on run
                                                                                gates (``flow/clock_taps.tcl``).                             27's placed final netlist, which has none
   W5    minor     The 46.7 ps was not split between the gates' clock pins      Not changed: no per-branch bound is set.                     run 38 at the tree stage: register-file branches at 383.4
                   and the subtrees, and a mean limit lets one branch run                                                                    to 400.9 ps against the base's 380.3 to 402.9 ps (run 26)
                   later.
   W6    note      The area estimate leaves out the parity subtrees' clock      "Just over the limit" for the rejected read-index design.    make utilization: 47.0% for the final revision with the
                   cells, and the rejected design's 945 um2 is just over the                                                                 gates
                   limit, not at it.
   W7    note      Several sentences still described shared gates, and the      The units table, the write rule and the wiring figures       read in the specification
                   router's share of the column is 54%, not 48%.                are corrected.
   W8    note      Scan paths between parity and data flops cross two clock     Hold in ``shift`` is repaired by the flow like any other.    open until a routed final revision with the gates is
                   latencies and may need hold buffers.                                                                                      signed off; the scan shift check runs on it then
   ====  ========  ===========================================================  ===========================================================  ==========================================================

Findings in the project's own checks
------------------------------------

Two weaknesses of the project's checks were found while the final revision
was taken to sign-off, and both are fixed.

- The four-state check judged ``machine_check`` from the core reset's fourth
  edge and expected the base's identity byte, so it failed on a fault-free
  final revision, whose ``machine_check`` is cleared by the ring reset. It now
  checks ``machine_check`` once both resets have been applied, requires it
  low, and expects 0x49 (``VARIANT=final``); the unknown-writeback copy still
  fails it.
- ``make targets_bad_input`` and ``make targets_leaf_bad_input`` wrote their
  reports over ``targets.log``, so the final revision's leaf comparison and
  ``make revisions`` could read a bad input's figures. Each now writes under a
  name of its own.

V13's check fails on run 20: the final revision's register-file clock leaves
arrive 32.1 ps later than the base's (run 25) against 25 ps, and on run 35
46.7 ps later than run 28's. It stays a listed miss until a routed final
revision with the parity gates is checked.
