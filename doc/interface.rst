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
5. The core writes a register before any valid operand read of it.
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
   is high in cycle c+1 only when, in cycle c, the core domain was out of reset
   with the mode word received, no walk was active after edge c, at least 12
   slots were free, and max(x_b, 2) + ceil(P_b/2) <= 16 for every bank b. Here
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
   still to be read. A dropped writeback does not delay the walk.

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
   h+1 and h+2. A flush sampled at h+1 postpones it until after the walk.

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
   word has arrived, within about 5 ``ring_clk`` and 5 ``clk`` periods when the
   ring is out of reset. Until it arrives the core uses retire width limit 4,
   counter enable 1 and counter clear 0. The ring port follows the same count
   on ``ring_clk``, and while the ring domain is in reset ``ring_out_valid`` is
   low and bytes on ``ring_in`` are lost.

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
   two restores of one register in one group                   the oldest slot's value remains (port 3 wins)
   dispatch in the cycle of a redirect or fault                the lanes are dropped
   dispatch lanes in the input register at E0                  allocated at E0, those younger than ``flush_tag`` undone, the others kept
   redirect and fault raised at one edge                       the fault wins, the redirect is ignored and not counted
   redirect sampled from E1 until a fault walk ends            ignored and not counted
   redirect during a walk that moves the flush point back      extends the walk to the new flush point
   extension after the old flush point's row was read          the row is read again after its first restores, for the slots older
                                                               than the old flush point and not older than the new one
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
   0     read    snapshot busy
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

Counters saturate at all ones and are reset by the core reset.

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

The final revision stores a parity bit with each byte of each register,
checks each valid operand read, logs the errors in the ring node and drives
``machine_check``. Its ports, pins, ring frames and core rules are the base's.

.. table:: Port driven in the final revision

   =================  ===  =====  =====  ==========  ====================================================
   Port               Dir  Width  Edge   Budget      Meaning
   =================  ===  =====  =====  ==========  ====================================================
   ``machine_check``  out  1      north  590 ps out  registered, high from a checked read with a parity
                                                     error until the error log has been cleared
   =================  ===  =====  =====  ==========  ====================================================

Parity and checks
~~~~~~~~~~~~~~~~~

Parity
   Every register write, restores included, stores with byte k (bits
   [8k+7:8k]) a parity bit equal to the exclusive OR of the byte's eight bits.
   While the core side's copy of the parity inject bit (mode bit 5) is set,
   all eight parity bits of each write are stored inverted. The core side
   takes the bit with the mode word and uses 0 from a core reset until the
   word arrives. The data and parity of a register are written by the same
   port at the same edge. Nothing else changes a parity bit while the block
   runs, so a checked read fails only after an upset of a stored bit or a
   write under parity inject.

Read check
   Let ``operand_select_valid[i]`` be sampled at edge c. The read is checked
   when its register has been written at an edge after the last core reset,
   up to and including edge c. Byte k of the read fails when its eight bits
   in ``operand_data`` in cycle c+1 and the register's parity bit k at that
   time hold an odd number of ones. A checked read with one or more failing
   bytes is one error, and edge c+2 is its log edge. Data shown in any other
   cycle is not checked.

Machine check
   For an error in a read selected at edge c, ``machine_check`` is high from
   cycle c+3. It stays high until every error logged since it rose has reached
   the ring log and the log has been cleared after the last such arrival, by a
   clearing write or a ring reset. It then falls within 6 ``ring_clk``
   periods of that clear. It rises only for an error.

Error log
   An error reaches the ring log (error flag set, count incremented, and
   recorded as the first error if the flag was clear) at most 14 ``ring_clk``
   periods after its log edge, when the ring domain is out of reset
   throughout. After a core reset (edges j and k as below), no error is
   reported before edge k+67, and the bound then counts from the later of its
   log edge and edge k+67. Errors reach the log in the order
   of their log edges, and those of one log edge in port order. The count
   counts errors, not failing bytes, and saturates at 255.

Reset
   For a core reset with edges j and k as in the base's reset rule, reads
   selected up to edge j are checked and their errors raise ``machine_check``
   up to cycle j+3. Reads selected at edges j+1 and j+2 return their data
   unchecked, and selects from edge j+3 to k+2 are ignored. The first read that
   can be checked is one selected at edge k+3 or later of a register written
   at an edge from k+3 on, so ``machine_check`` is low from cycle j+4 and is
   not high again before cycle k+6. The ring log keeps its contents. An error
   is missing from it when the ring node has not taken its report by edge
   j+3, which can happen to errors logged within 14 ``ring_clk`` periods
   before that edge. A ring reset clears the log and the parity inject bit.
   An error that the core side has logged and not yet seen acknowledged is
   logged after the ring reset ends, once more if the ring node had already
   taken it. The first report after a ring reset is taken at ring edge k+5
   of that reset at the earliest, so a read whose data byte is registered at
   that edge or earlier finds the log empty (bit 0 of 0x03 and registers 0x04
   to 0x06 read 0).

Scan
   ``machine_check`` follows its scan chain during shift, like the other
   registered outputs, and must be ignored while ``scan_mode`` is high. After
   a scan test the written bits hold scan data, so a core reset must come
   before the first functional read, and the error log holds scan data until
   a clearing write or a ring reset.

.. table:: Requests that meet in the final revision

   ==========================================================  ===========================================================================
   Case                                                        Outcome
   ==========================================================  ===========================================================================
   operand read of a register written at the same edge         checked against the parity written with the new value
   two writebacks write one register in one cycle              data and parity both from the highest-numbered port, no parity error
   valid read of a register not written since the last core    data returned, not checked
   reset
   errors on several ports at one log edge                     one error each, taken in port order, the lowest port is the first error
   several failing bytes in one read                           one error, each failing byte set in the byte mask
   restore of a value captured from a register in error        stored with parity generated from the value, not checked or logged
   writeback of a value that a failed read returned            stored with parity generated from the value, the error was logged for the
                                                               read if it was checked
   read of a register last written under parity inject         all bytes fail if the read is checked, byte mask 0xFF
   ring write that changes parity inject                       takes effect at the edge at which the core side takes the mode word,
                                                               writes before it keep the old setting
   error while the error flag is set                           counted, first error unchanged, ``machine_check`` stays high
   error with the count at 255                                 the count stays at 255
   clearing write and a report taken at one ``ring_clk`` edge  the clear comes first, the log then holds that report alone
   clearing write while errors are still in the core side      those errors are logged after the clear, ``machine_check`` stays high
   ring read of an error register at the edge of a report      returns the value from before the report
   report pending in the core side during a ring reset         logged after the ring reset ends
   report taken before a ring reset and not yet acknowledged   logged again after the ring reset ends
   in the core side
   core reset with errors not yet taken by the ring node       those errors are lost, the log keeps what it holds
   write of 0 to bit 0 of 0x03, writes to 0x04 to 0x06         no effect
   ==========================================================  ===========================================================================

Ring registers of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The identity tells software which revision it reads. The mode register gains
the parity inject bit, and four addresses hold the error log.

.. table:: Register map changes

   =======  ================================  ======  ============================
   Address  Register                          Access  Reset
   =======  ================================  ======  ============================
   0x00     identity                          read    0x49
   0x01     mode                              read    0x0C (parity inject off)
                                              write
   0x03     error status                      read    0x00
                                              write
   0x04     error count                       read    0x00
   0x05     first error port and register     read    0x00
   0x06     first error bytes                 read    0x00
   =======  ================================  ======  ============================

.. table:: Mode register (0x01), final revision

   =====  =====================  =====  =====================================================
   Bits   Field                  Reset  Meaning
   =====  =====================  =====  =====================================================
   [4:0]  base fields            0x0C   as in the base revision
   [5]    parity inject          0      register writes store their parity inverted
   [7:6]  none                   0      read as zero
   =====  =====================  =====  =====================================================

.. table:: Error status register (0x03)

   ====  ======  ======================================================================
   Bit   Access  Meaning
   ====  ======  ======================================================================
   0     read    an error has reached the log since the last clear
   0     write   1 clears the log (this bit and registers 0x04 to 0x06), 0 has no effect
   1     read    ``machine_check``, through a two-flop synchronizer on ``ring_clk``
   7:2   read    zero
   ====  ======  ======================================================================

.. table:: Error count and first error (0x04 to 0x06)

   =======  =====  ============================================================
   Address  Bits   Field
   =======  =====  ============================================================
   0x04     [7:0]  errors that reached the log since the last clear, saturating
                   at 255
   0x05     [4:0]  register of the first error
   0x05     [6:5]  operand port of the first error
   0x05     [7]    zero
   0x06     [7:0]  failing bytes of the first error, bit k for byte k
   =======  =====  ============================================================

The first error is the first that reached the log after the last clear. Its
fields read 0 while bit 0 of 0x03 is clear and do not change until the next
clear, so software reads them once it has seen that bit set. Each field fits in
one byte, so no value tears across frames. After a clearing write, software can
read bit 1 of 0x03 to see ``machine_check`` fall.
