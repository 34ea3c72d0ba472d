History unit interface
======================

This document gives what is seen at the ports and in the ring registers of
``history_unit``. Cycle c is the ``clk`` period that ends at edge c. A port
"sampled at edge c" is sampled at the end of cycle c. All signals are active
high. Multi-lane buses place lane or port i at ``[w*i +: w]`` for a field of
width w.
The sections before the last hold for both revisions, except where the last
section (Final revision) gives what the final revision adds or changes.

Ports
-----

Input budgets are the external delay before the block, output budgets the
external delay after it, both in the ``func`` mode and measured from the mean
clock arrival at the port registers. In ``shift`` every port has 5 ns. Every
port has a BUFx2 driver and a 10 fF load.

.. table:: Ports

   ========================  ===  =====  ======  ===============  ===========================================================
   Port                      Dir  Width  Edge    Budget           Meaning
   ========================  ===  =====  ======  ===============  ===========================================================
   ``clk``                   in   1      south                    core clock, 1,176 ps
   ``rst_n``                 in   1      south                    core domain reset, asserted asynchronously
   ``dispatch_valid``        in   4      north   530 ps in        lane valid
   ``dispatch_meta``         in   256    north   530 ps in        metadata word per lane
   ``dispatch_ready``        out  1      north   530 ps out       registered, a valid lane transfers when it is high
   ``operand_select``        in   20     north   765 ps in        register read by each operand port
   ``operand_select_valid``  in   4      north   765 ps in        the port reads in the next cycle
   ``operand_data``          out  256    east    765 ps out       read data, valid in the cycle after a valid select
   ``writeback_valid``       in   4      east    590 ps in        completion of the slot in ``writeback_tag``
   ``writeback_write``       in   4      east    590 ps in        the completion writes a register
   ``writeback_tag``         in   36     east    590 ps in        slot tag, index [7:0]; the wrap bit [8] is not read
   ``writeback_target``      in   20     east    590 ps in        register written, equal to the metadata target
   ``writeback_result``      in   256    east    590 ps in        result
   ``retire_count``          out  3      north   590 ps out       registered, slots freed at the previous edge, 0 to 4
   ``flush_valid``           in   1      north   530 ps in        branch redirect
   ``flush_tag``             in   9      north   530 ps in        youngest surviving slot of the redirect
   ``flush_request_valid``   out  1      north   590 ps out       registered, a fault was found at the head (one cycle)
   ``flush_request_tag``     out  9      north   590 ps out       tag of the faulting slot
   ``flush_request_meta``    out  64     north   590 ps out       metadata word of the faulting slot
   ``machine_check``         out  1      north   590 ps out       tied low in the base revision (Final revision)
   ``ring_clk``              in   1      south                    ring clock, 10 ns, asynchronous to ``clk``
   ``ring_rst_n``            in   1      south                    ring domain reset, asserted asynchronously
   ``ring_in_valid``         in   1      south   5 ns in          ring byte valid, on ``ring_clk``
   ``ring_in_data``          in   8      south   5 ns in          ring byte, on ``ring_clk``
   ``ring_out_valid``        out  1      south   5 ns out         ring byte valid, on ``ring_clk``
   ``ring_out_data``         out  8      south   5 ns out         ring byte, on ``ring_clk``
   ``scan_enable``           in   1      south                    scan shift, opens every clock gate
   ``scan_mode``             in   1      south                    test mode, resets come straight from the pins
   ``scan_in``               in   8      south   5 ns in shift    scan chain inputs
   ``scan_out``              out  8      south   5 ns out shift   scan chain outputs, tied low in RTL
   ========================  ===  =====  ======  ===============  ===========================================================

Metadata word
-------------

.. table:: Metadata layout

   =======  ===================================  =======================================
   Bits     Field                                Use in the block
   =======  ===================================  =======================================
   [3:0]    exception class, 0 for none          nonzero sets the slot's fault bit
   [4]      writes-register flag                 counted in the overflow bound while set
   [9:5]    target register                      restore target during a walk
   [21:10]  core instruction tag                 stored only
   [63:22]  instruction address bits [43:2]      stored only
   =======  ===================================  =======================================

Core rules
----------

The core keeps the following rules. The testbench holds its core model to them
with assertions. Where a rule is broken the outcome is given in the table of
meeting requests below, or is not specified.

1. Writes to one register come in program order.
2. No register is written while an older instruction still has to read it.
3. At most one port writes a register in one cycle.
4. A redirect comes no later than the cycle in which its branch's writeback is
   sampled.
5. The core writes a register before any valid operand read of it. The rule
   holds from power-up. Register values survive a core reset, so a register
   written before a core reset may be read after it.
6. ``writeback_write`` is set only for a slot whose metadata flag [4] is set,
   and ``writeback_target`` then equals the slot's metadata target [9:5].
7. Each slot gets at most one writeback, only while it is in the window, or
   until the cycle in which ``flush_request_valid`` is high for a slot that a
   fault undoes (that writeback is dropped). A slot that a redirect undoes gets
   none after the redirect's cycle.
8. ``flush_tag`` names a slot transferred before the cycle of the redirect, not
   yet retired and not undone by a walk. A redirect in the cycle in which
   ``flush_request_valid`` is high is allowed and is ignored.

Cycle rules
-----------

Dispatch
   Lane i transfers in cycle c when ``dispatch_valid[i]`` and
   ``dispatch_ready`` are high. It takes slot tail + (number of valid lanes
   below i), which the core tracks itself. After a core reset the tail is slot
   0 with wrap bit 0, and after a walk it is the flush point (``flush_tag`` + 1
   for a redirect, the faulting tag for a fault). Lanes presented in the cycle
   of a redirect or of a raised flush request are dropped. ``dispatch_ready``
   is high in cycle c+1 exactly when, in cycle c, the core domain was out of
   reset with the mode word received, no flush was sampled or raised at edge
   c, no walk was active after edge c, at least 12 slots were free, and max(x_b, 2) + ceil(P_b/2) <= 16 for every bank b. Here
   x_b is the number of valid capture registers and queued entries of bank b,
   and P_b the number of allocated slots of bank b with metadata flag [4] set
   and no writeback sampled yet (specification, overflow proof). With one
   writing slot per bank per cycle, dispatch runs at full rate while each is
   written back within 28 cycles of its allocation.

Writeback
   The earliest writeback for a slot transferred in cycle c is sampled at edge
   c+2. A writeback sampled at edge c writes its register at edge c. Writebacks
   are never refused. During a walk, a kept writeback delays the next restore
   by at least one cycle, and longer while a capture is pending in a group
   still to be read. A dropped writeback does not delay the walk. Without kept
   writebacks, a group read that waits for a pending capture is made in the
   first cycle in which no slot of the group has one. Beyond that, the timing
   of a walk under contention or extension is free, and its restores keep
   their order.

Operand read
   ``operand_select_valid[i]`` sampled at edge c loads port i's select.
   ``operand_data`` of port i in cycle c+1 is the selected register after every
   write at edge c, restores included. In any other cycle it shows the register
   last selected, as it is now, and may change. After a core reset it reads 0
   until the first valid select. Register values survive a core reset.

Retirement
   ``retire_count`` in cycle c+1 is the number of slots freed at edge c, up to
   min(4, retire width limit). It is 0 from the edge that samples a flush or
   raises a flush request up to and including the edge at which the walk ends.

Fault
   When a fault slot becomes the head at edge h, ``flush_request_valid`` is
   high in the cycle after edge h+2 (E0), when retirement is allowed at edges
   h+1 and h+2. A flush sampled at h+1 postpones it. The request is then
   raised at the edge after the first edge at which retirement is allowed
   again, which is two edges after the walk ends when no other flush comes.

Flush
   A redirect sampled at E0 undoes every slot younger than ``flush_tag``.
   Without contention the first restores are written at E5 and the last at
   E(G + 4), with G the rows visited (``HISTORY_DEPTH``/4 for a window that
   starts on a row boundary, one more otherwise). For a fault, E0 is the edge
   that raises the flush request, so the first restores come seven cycles after
   the fault slot becomes the head. The walk ends at the edge that writes its
   last row's restores, or at E1 when it undoes nothing. ``dispatch_ready`` can
   be high from the cycle after the walk ends.

Reset
   Let ``rst_n`` be first sampled low at edge j and first sampled high again
   at edge k. ``dispatch_ready`` is low from the cycle after edge j+2 and the
   logic resets from edge j+3 to edge k+2. Inputs sampled up to edge j+2 are
   taken, those sampled from edge j+3 to edge k+2 are ignored, and those
   sampled from edge k+3 on are taken. ``dispatch_ready`` rises once the mode
   word has arrived, within 5 ``ring_clk`` periods and 5 ``clk`` periods after
   edge k+2 when the ring is out of reset. Until it arrives the core uses retire width limit 4,
   counter enable 1 and counter clear 0. The ring port follows the same count
   on ``ring_clk``, and while the ring domain is in reset ``ring_out_valid`` is
   low and bytes on ``ring_in`` are lost. ``ring_rst_n`` is sampled only by its
   synchronizer, so it must be held low for at least two ``ring_clk`` periods.

Meeting requests
----------------

.. table:: Requests that meet on one register, slot or resource

   ==========================================================  ===========================================================================
   Case                                                        Outcome
   ==========================================================  ===========================================================================
   two writebacks write one register in one cycle              the highest-numbered port's result is written, every port captures the
                                                               value from before the cycle, and recovery is not precise (rule 3
                                                               broken); in a fault walk both are dropped
   a writeback and a restore at one edge                       never happens, a kept writeback stops that cycle's restore
   operand read of a register written at the same edge         returns the value after the write
   operand read of a register restored at the same edge        returns the restored value
   two restores of one register in one group                   the oldest slot's value remains (the highest-numbered restoring port wins)
   dispatch in the cycle of a redirect or fault                the lanes are dropped
   dispatch lanes in the input register at E0                  allocated at E0, those younger than ``flush_tag`` undone, the others kept
   redirect and fault raised at one edge                       the fault wins, the redirect is ignored and not counted
   redirect sampled from E1 until a fault walk ends            ignored and not counted
   redirect during a walk that moves the flush point back      extends the walk to the new flush point
   extension after the old flush point's row was read          the row is read again when the row holds such slots, after its first
                                                               restores, for the slots older than the old flush point and not older
                                                               than the new one
   extension before the old flush point's row was read         the row is read once, with the new flush point
   redirect during a walk, naming the youngest surviving slot  ignored and not counted
   redirect at the edge at which the walk ends                 taken as during the walk, it extends the walk or is ignored
   redirect naming an undone slot                              not specified (rule 8 broken)
   redirect that undoes nothing                                drops the cycle's lanes, the walk ends at E1
   redirect in the same cycle as its branch's writeback        the writeback is kept and the redirect taken, retirement is already stopped
   redirect one cycle after its branch's writeback             the branch and younger slots may retire first (rule 4 broken)
   writeback sampled at E0 for a slot that the walk undoes     written and captured, the walk waits for its capture and restores it
   writeback sampled from E1 until the end of a fault walk     dropped, no write, no capture, no state change
   writeback for a slot that a redirect undid, from E1 on      not dropped, recovery not specified (rule 7 broken)
   writeback for a surviving slot during a walk                proceeds and delays the walk by at least one cycle, longer while a
                                                               capture is pending in a group still to be read
   writeback for a slot outside the window                     not specified (rule 7 broken)
   two writebacks for one slot                                 not specified (rule 7 broken)
   fault slot at the head during a walk                        no request until the walk ends
   core reset during a walk                                    the walk stops, registers are left partly restored
   ring reset during a mode transfer                           the transfer's word may or may not reach the core, the default word
                                                               follows
   writebacks, flushes and selects during a core reset         ignored
   two queued captures and new captures on one bank            way 0 takes the oldest queued entry, way 1 the first new capture, the
                                                               rest join the queue in port order
   two queued captures and no new capture on one bank          ways 0 and 1 take the two oldest queued entries
   walk read of a group with a capture pending                 the read waits until every capture of the group is in SRAM
   ring write to the mode register during a mode transfer      the register takes the value at once, a second transfer carries it when
                                                               the first completes, and the core ends with the last value written
   post-reset mode request from the core during a transfer     served by the next transfer
   snapshot request during a snapshot                          ignored, the frame status is done
   ring read of the buffer at the edge of a snapshot copy      returns the value from before the copy
   counter bytes read over several frames across a snapshot    the order is free, software reads after complete is set
   snapshot across a core reset                                completes with the overlap bit set, values not valid
   snapshot started while mode ready is still low after a      completes with the overlap bit set
   core reset
   snapshot requested while the core is in reset               completes without the core, buffer loaded with 0, complete and overlap
                                                               set
   snapshot across a ring reset                                lost, buffer and status cleared
   counter clear and counter enable both set                   counters held at zero
   ==========================================================  ===========================================================================

Ring frames
-----------

A frame is three consecutive bytes with ``ring_in_valid`` high (header,
address, data). The node passes every byte to ``ring_out`` one ``ring_clk``
cycle later. Bytes with ``ring_in_valid`` low pass with valid low.

.. table:: Header byte

   =====  ===========  ======================================================
   Bits   Field        Values
   =====  ===========  ======================================================
   [7:4]  hop count    0 addresses this node
   [3:2]  operation    00 read, 01 write, 10 and 11 reserved
   [1:0]  status       00 not yet taken, 01 done, 10 error
   =====  ===========  ======================================================

The node takes a frame whose hop count is 0 and status 00. It sets the status
to done for a read or write, or to error for a reserved operation, and
forwards the frame. A read replaces the data byte with the register's value. A
write stores the data byte at the edge that registers it. A frame with a
nonzero status passes unchanged. A frame with a hop count above 0 and status
00 passes with its hop count decremented. A gap in ``ring_in_valid`` inside a
frame is a framing error, and the node takes the next valid byte after the gap
as a header. The header leaves the node before its address arrives, so a frame
to an unknown address shows status done, a read returns 0 and a write changes
nothing. A write to a read-only address also changes nothing.

Ring registers
--------------

.. table:: Register map

   ============  ======================  ======  ============================================
   Address       Register                Access  Reset
   ============  ======================  ======  ============================================
   0x00          identity                read    0x48
   0x01          mode                    read    0x0C (limit 4, counters enabled)
                                         write
   0x02          control and status      read    0x00
                                         write
   0x10 - 0x2F   snapshot buffer         read    0x00
   others        none                    read 0
   ============  ======================  ======  ============================================

.. table:: Mode register (0x01)

   =====  =====================  =====  =====================================================
   Bits   Field                  Reset  Meaning
   =====  =====================  =====  =====================================================
   [2:0]  retire width limit     4      slots freed per cycle at most, 1 to 4, 0 and 5 to 7
                                        mean 4
   [3]    counter enable         1      counters count
   [4]    counter clear          0      counters are held at zero while set
   [7:5]  none                   0      read as zero
   =====  =====================  =====  =====================================================

.. table:: Control and status register (0x02)

   ====  ======  ======================================================================
   Bit   Access  Meaning
   ====  ======  ======================================================================
   0     write   1 takes a snapshot, 0 has no effect
   0     read    snapshot busy, set at edge r (not set when the core is in reset at
                 r), cleared at edge s + 2 or s + 3
   1     read    snapshot complete, cleared when a snapshot starts
   2     read    the last snapshot overlapped a core reset, its values are not valid,
                 cleared when a snapshot starts (window below)
   3     read    mode transfer busy, from the request of any transfer (mode write,
                 ring reset, core request) until its acknowledge returns low with no
                 further transfer pending
   4     read    core domain in reset (synchronized)
   7:5   read    zero
   ====  ======  ======================================================================

.. table:: Snapshot buffer (counter k at 0x10 + 4k, little-endian)

   ===  ===========  ============================================================
   k    Address      Counter
   ===  ===========  ============================================================
   0    0x10         dispatched, lanes transferred, lanes dropped at E0 not counted
   1    0x14         retired, slots freed
   2    0x18         redirects that start or extend a walk, one that undoes nothing
                     included, an ignored one not counted
   3    0x1C         faults, flush requests raised
   4    0x20         walk cycles, from the cycle after E0 up to the cycle that ends at
                     the edge at which the walk ends, both included
   5    0x24         bank collisions, captures that entered the overflow queue
   6    0x28         queue high-water mark, largest queue occupancy since clear
   7    0x2C         dispatch stall cycles, a lane valid and ``dispatch_ready`` low
   ===  ===========  ============================================================

Counters saturate at all ones and are reset by the core reset. Each counter
shows an event one or two ``clk`` edges after the edge that samples it (for a
count of cycles, the edge that ends the cycle), so a snapshot may hold an event
in one counter and not yet in another.

A snapshot starts at the ``ring_clk`` edge r that registers the write's data
byte, which clears the complete and overlap bits, and copies the buffer at edge
s. The overlap bit is set when the synchronized core reset is seen high at any
edge from r to s + 2, or the synchronized mode ready flag is seen low at any
edge from r + 1 to s + 2. The core holds mode ready low from its reset until
the first mode word arrives, and that level is its post-reset mode request. If
the core is in reset at edge r, edge r loads 0 into the buffer and sets
complete and overlap.

Final revision
--------------

The final revision stores a parity bit with each byte of each register, checks
each valid operand read and each capture of an old value, logs the errors in
the ring node and drives ``machine_check``. Its ports, pins, ring frames and
core rules are the base's.

.. table:: Port driven in the final revision

   =================  ===  =====  =====  ==========  ====================================================
   Port               Dir  Width  Edge   Budget      Meaning
   =================  ===  =====  =====  ==========  ====================================================
   ``machine_check``  out  1      north  590 ps out  registered, high from a checked read or capture with
                                                     a parity error until the error has been taken from
                                                     the error log
   =================  ===  =====  =====  ==========  ====================================================

Parity and checks
~~~~~~~~~~~~~~~~~

Parity
   Every register write, restores included, stores with byte k (bits
   [8k+7:8k]) a parity bit equal to the exclusive OR of the byte's eight bits,
   inverted while bit k of the core side's copy of the inject mask (0x07) is
   set. The data and parity of a register are written together, by the
   highest-numbered writing port when several write it at one edge. Nothing
   else changes a parity bit while the block runs, so a check fails only after
   an upset of a stored bit or a write under an inject mask.

Inject mask
   The core side takes the mask with the mode word, and uses 0 from a core
   reset until the word arrives. A write sampled at the edge at which the core
   side takes the word uses the old mask. Every write sampled after the
   ``ring_clk`` edge that registers the data byte of a read of 0x02 with bit 3
   clear uses the mask last written before that read.

Written registers
   A register counts as written from the first edge after the last core reset
   at which a kept writeback with ``writeback_write`` set names it. Registers
   keep their values across a core reset (core rule 5), but the reads and
   captures of a register are not checked until it counts as written again.

Read check
   Let ``operand_select_valid[i]`` be sampled at edge c. The read is checked
   when its register counts as written at edge c (written at an edge up to and
   including c) and c is not edge j+2 of a core reset (Reset below). Byte k fails when its eight bits in
   ``operand_data`` in cycle c+1 and the register's parity bit k then hold an
   odd number of ones. A checked read with one or more failing bytes is one
   error from operand port i, and edge c+2 is its log edge. Data shown in any
   other cycle is not checked.

Capture check
   Let a writeback with ``writeback_write`` set be sampled on port i at edge w
   and kept. Its capture of the target's old value is checked when the target
   counted as written before edge w and w is not edge j+2 of a core reset.
   Byte k fails when byte k of the old value and its parity bit k hold an odd
   number of ones. A checked capture with one or more failing bytes is one
   error from capture port i (the capture of writeback port i), with the
   target as its register, and edge w+2 is its log edge.

Machine check
   For an error with log edge L, ``machine_check`` is high from cycle L+1. It
   stays high until every error logged since it rose has reached the live log
   and has left it by a take, or has been cleared by a ring reset. It then
   falls within 5 ``ring_clk`` periods of that take. It rises only for an
   error, and a core reset does not change it.

Error log
   An error reaches the live log (error flag set, count incremented, and
   recorded as the first error if the flag was clear) at most 14 ``ring_clk``
   periods after its log edge, when the ring domain is out of reset throughout.
   Errors reach the log in the order of their log edges, and those of one log
   edge in the order operand ports 0 to 3, then capture ports 0 to 3. The count
   counts errors, not failing bytes, and saturates at 255. A take (a write of 1
   to bit 0 of 0x03) copies the live log into 0x04 to 0x06 and empties it at
   the ``ring_clk`` edge that registers the write's data byte. An error that
   reaches the log at that edge is in the emptied live log, so every error that
   reaches the log is in exactly one take, unless a ring reset clears it first.

Reset
   For a core reset with edges j and k as in the base's reset rule, reads
   selected and writebacks sampled up to edge j+1 are checked, with log edges
   up to j+3. Those sampled at edge j+2 are carried out unchecked, and those
   from edge j+3 to k+2 are ignored. The error log, the errors not yet
   reported and ``machine_check`` are kept, and every error logged before the
   reset is reported. The first read or capture that can be checked after the
   reset is one at edge k+3 or later of a register written at an edge from k+3
   on, so a new error raises ``machine_check`` no earlier than cycle k+6.

   For a ring reset, let ``ring_rst_n`` be first sampled low at ``ring_clk``
   edge j_r and first sampled high again at ``ring_clk`` edge k_r by the ring
   node, whose logic is then in reset from edge j_r+2 to edge k_r+2. The core
   side takes the ring node's reset, not the pin, through its own synchronizer.
   Let j' be the first ``clk`` edge after ring edge j_r+2 and k' the first
   ``clk`` edge after ring edge k_r+2; either may fall one ``clk`` edge later
   where the synchronizer's first flop samples a change. The reset clears the live
   and taken logs, the inject mask and every error not yet taken, and none of
   them is logged again. ``machine_check`` is low from cycle j'+4. Errors with
   log edges from j'+3 to k'+2 are lost, and those from k'+3 on are reported
   once the ring domain is out of reset. The first report after the reset
   reaches the live log at ring edge k_r+5 at the earliest, and 0x04 to 0x06
   read 0 until the first take after the reset.

   Both resets must be applied at power-up and after every scan test, with
   both clocks running and ``rst_n`` still low when ``ring_rst_n`` rises.
   Until the ring reset has been applied, ``machine_check`` and the error
   registers are unknown or hold scan data.

Scan
   ``machine_check`` follows its scan chain during shift, like the other
   registered outputs. It must be ignored from ``scan_mode`` high until both
   resets have been applied after the scan test.

.. table:: Requests that meet in the final revision

   ==========================================================  ===========================================================================
   Case                                                        Outcome
   ==========================================================  ===========================================================================
   operand read of a register written at the same edge         checked against the parity written with the new value
   two writebacks write one register in one cycle              data and parity both from the highest-numbered writing port, no parity
                                                               error, every port's capture checked against the value from before
   valid read of a register not counted as written             data returned, not checked
   writeback to a register not counted as written              written, its capture not checked
   read or writeback sampled at edge j+2 of a core reset       carried out, not checked
   errors from several checks at one log edge                  one error each, in the order of the error log above
   several failing bytes in one check                          one error, each failing byte set in the byte mask
   errors at consecutive log edges that fall in two takes      each take's first error is the earliest of the errors that the take
                                                               counts, also when the errors reach the log in two reports
   restore of a value whose capture failed                     the capture error is logged, the restore stores the value with parity
                                                               generated from it
   writeback of a value that a failed read returned            stored with parity generated from the value, the read's error logged if
                                                               the read was checked
   read of a register last written under inject mask m         one error with byte mask m if the read is checked and m is nonzero
   capture of a register last written under inject mask m      one capture error with byte mask m if the capture is checked and m is
                                                               nonzero
   write to 0x07 while registers are being written             takes effect at the edge at which the core side takes the mode word,
                                                               writes sampled at that edge keep the old mask
   error while the error flag is set                           counted, first error unchanged, ``machine_check`` stays high
   error with the count at 255                                 the count stays at 255
   take and an arriving report at one ``ring_clk`` edge        the take copies and empties the live log first, the report then goes into
                                                               the emptied live log
   report arriving after a take, before software reads 0x04    stays in the live log for the next take, 0x04 to 0x06 unchanged
   take while errors are still in the core side                those errors reach the live log after the take, ``machine_check`` stays
                                                               high
   take of an empty live log                                   0x04 to 0x06 read 0
   ring read of 0x04 to 0x06 at the edge of a take             returns the value from before the take
   core reset with errors in the core side or in a handshake   kept and reported, ``machine_check`` unchanged
   ring reset with a report in its handshake                   cleared on both sides, not logged after the reset
   write of 0 to bit 0 of 0x03, writes to 0x04 to 0x06         no effect
   ==========================================================  ===========================================================================

Ring registers of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The identity tells software which revision it reads. Four addresses hold the
error log and one the inject mask. The mode register is the base's.

.. table:: Register map changes

   =======  ================================  ======  ============================
   Address  Register                          Access  Reset
   =======  ================================  ======  ============================
   0x00     identity                          read    0x49
   0x03     error status                      read    0x00
                                              write
   0x04     taken error count                 read    0x00
   0x05     taken first error                 read    0x00
   0x06     taken first error bytes           read    0x00
   0x07     parity inject mask                read    0x00
                                              write
   =======  ================================  ======  ============================

.. table:: Error status register (0x03)

   ====  ======  ======================================================================
   Bit   Access  Meaning
   ====  ======  ======================================================================
   0     read    an error is in the live log, that is, has reached it since the last
                 take
   0     write   1 takes the log (copies the live log into 0x04 to 0x06 and empties
                 it), 0 has no effect
   1     read    ``machine_check``, through a two-flop synchronizer on ``ring_clk``
   7:2   read    zero
   ====  ======  ======================================================================

.. table:: Taken log (0x04 to 0x06)

   =======  =====  ============================================================
   Address  Bits   Field
   =======  =====  ============================================================
   0x04     [7:0]  errors in the live log at the last take, saturating at 255
   0x05     [4:0]  register of the first error
   0x05     [6:5]  port of the first error
   0x05     [7]    source of the first error, 0 operand read, 1 capture
   0x06     [7:0]  failing bytes of the first error, bit k for byte k
   =======  =====  ============================================================

.. table:: Parity inject mask (0x07)

   =====  ====================================================================
   Bits   Meaning
   =====  ====================================================================
   [7:0]  bit k set inverts parity bit k of every register write. The mask
          is for test only and is 0 in normal operation. A write starts a
          mode transfer, which bit 3 of 0x02 covers like a write to 0x01.
   =====  ====================================================================

The first error is the first that reached the live log after the take before.
The taken log changes only at a take, so software takes the log when
``machine_check`` or bit 0 of 0x03 shows an error, reads 0x04 to 0x06, and
takes again while bit 0 reads 1. Each field fits in one byte, so no value
tears across frames. After a take that leaves no error in the core side,
software can read bit 1 of 0x03 to see ``machine_check`` fall.
