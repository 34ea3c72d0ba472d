History unit specification
==========================

The history unit holds the integer register file of one core and the history
buffer that keeps the core's exceptions precise. Results are written into the
register file out of order, as they complete. Each write saves the value that
it overwrites into the history slot of the writing instruction. A flush walks
the slots from the youngest back to the flush point and writes the saved values
back, so that every older instruction has completed and no younger one has
changed state (Moudgill and Vassiliadis, "Precise Interrupts", IEEE Micro,
February 1996, section "Precise interrupts").

The block is one flat level, ``history_unit``, in ASAP7. The core clock ``clk``
runs at 850 MHz (1,176 ps) and the register ring clock ``ring_clk`` at 100 MHz,
asynchronous to ``clk``. The parameter ``HISTORY_DEPTH`` sets the number of
slots. It may be set from 192 to 256 in steps of 4, and is 192 in this design
(see the unit table below for the reason).
The ports, the ring registers and the rules that the core must keep are given
in the interface specification. This document describes
how the block meets them. The sections up to the power grid describe the base
revision, and the final revision, which adds register-file parity to it, is
described in the last section (Final revision).

Overview and data flow
----------------------

An instruction enters at dispatch with a 64-bit metadata word and takes the
next slot. Its metadata word is written into the metadata SRAM of the slot's
bank. When the instruction completes, a writeback port writes its result into
the register file and, in the same cycle, reads the value that it overwrites
into a capture register. The capture crossbar writes that old value into one
of the two capture SRAMs of the slot's bank, or into the overflow queue when
both are taken. Retirement frees completed slots in order from the head. A
redirect from the core, or a fault found at the head, starts a walk that reads
the undone slots back from the SRAMs and restores their old values through the
register-file write ports.

.. table:: Units, cells at the first synthesis

   ====================  ============================================================  ============  ============
   Unit                  Contents                                                      Depth 256     Depth 192
   ====================  ============================================================  ============  ============
   ``register_file``     32 x 64 flops, four write, four capture read and four         19,963        19,968
                         operand read ports, one clock gate per register, bit-sliced
   ``capture_crossbar``  four capture registers, eight SRAM write ports,               14,598        14,587
                         ``overflow_queue`` with two drains per bank
   ``slot_state``        per-slot state bits, writeback tag decode, per-bank pending   8,380         6,794
                         counts
   ``walk_unit``         flush control, group reads, restore registers                 2,920         2,964
   ``ring_node``         ring stage, node registers, mode and snapshot handshakes      2,359         2,359
   ``dispatch_stage``    input register, slot allocation, lane rotation onto banks,    1,420         1,446
                         ``dispatch_ready``
   ``event_counters``    eight 32-bit counters                                         1,327         1,327
   ``retire_unit``       in-order retirement, fault detection, flush request           659           662
   top level             write-port sharing, reset synchronizers                       640           640
   total                                                                               52,274        50,755
   ====================  ============================================================  ============  ============

The counts come from a hierarchical synthesis with the flow's settings
(``synth -noabc``, the flow's excluded cells, LVT at SS) before buffering, and
leave out the twelve SRAMs. The flat synthesis of the flow gives about 22%
more cells at the same depth, because it keeps the decoders and the wide
AND-OR trees as separate two- and three-input gates. Only the slot state
scales with the depth, so ``HISTORY_DEPTH`` is set to 192, the value that comes
nearest the planned 50,000 cells. The register file is smaller than the plan's
22,500 because its read trees map onto AO222 cells, and the crossbar is larger
than the plan's 11,000 because the queue drains two entries per bank (see the
design review, S1).

Tags, slots and banks
---------------------

A tag is a wrap bit above an 8-bit slot index, and the index lies in
[0, ``HISTORY_DEPTH``). Slot s is held in bank s mod 4 at row s div 4, so any
four consecutive slots fall in four different banks and one row of the four
banks is a group of four consecutive slots. After a core reset the head and the
tail are both slot 0 with wrap bit 0. The window is empty when head and tail
are equal and full when they differ only in the wrap bit.

Between two tags in the window, the older one is the one with the lower index
when the wrap bits are equal, and the one with the higher index when they
differ. Incrementing a tag past index ``HISTORY_DEPTH`` - 1 returns the index
to 0 and inverts the wrap bit.

Each slot has the seven state bits below. Valid follows from the head and
the tail, and capture pending from the slot numbers held in the capture
registers and the overflow queue, so neither is stored per slot.

.. table:: Slot state

   ================  ===================================================================
   Bit               Set and cleared
   ================  ===================================================================
   valid             set at allocation, cleared at retirement or when the walk undoes it
   done              set when a writeback for the slot is sampled
   wrote             set when that writeback has ``writeback_write`` set
   capture pending   set with wrote, cleared when the old value is written to SRAM
   way               capture SRAM (0 or 1) that holds the old value
   fault             set at allocation when the exception class is nonzero
   writes            set at allocation from the metadata writes-register flag [4]
   ================  ===================================================================

Dispatch
--------

A lane transfers in cycle c when its ``dispatch_valid`` bit is set and
``dispatch_ready`` is high. Lanes need not be contiguous. Lane i takes slot
tail + (number of valid lanes below i). The lanes are registered at the end of
cycle c. At the end of cycle c+1 their slots are allocated, the metadata words
are rotated onto the banks and written into the four metadata SRAMs (one write
per bank), and the tail advances. The earliest writeback for a slot dispatched
in cycle c is therefore in cycle c+2.

``dispatch_ready`` is a flop. It is high in cycle c+1 exactly when every
condition below held in cycle c.

* The core domain is out of reset and its early reset is deasserted.
* The mode word has arrived since the last core reset.
* No flush is sampled or raised at the end of cycle c, and no walk remains
  active after that edge.
* At least 12 slots are free. The lanes in the input register, the lanes
  transferring in cycle c and those in cycle c+1 can take four each.
* For every bank b, max(x_b, 2) + ceil(P_b / 2) <= 16, with x_b and P_b as
  defined in the overflow proof below.

Lanes presented in the cycle that ends at a flush edge (E0) are dropped, for a
redirect and for a fault alike. Lanes already in the input register at E0 are
allocated at E0 and follow the general rule. Those from the flush point on are
undone and the older ones survive, so a redirect may name one of them and the
tail after the walk is ``flush_tag`` + 1.

Writeback and capture
---------------------

A writeback sampled at the end of cycle c sets the done bit of its slot. With
``writeback_write`` set it also writes ``writeback_result`` into
``writeback_target`` at that edge, sets the wrote and capture-pending bits, and
loads the port's capture register with the slot's bank and row and with the
target's value from before the edge. When two ports write one register at one
edge, the highest-numbered port's result is written and every port captures
the value from before the edge. The drop of a fault walk acts on the clock-gate
enables and leaves the data select alone. Writebacks sampled while the core domain is in
reset are ignored. From E1 until the end of a walk that a fault started every
writeback is dropped, and during a walk that a redirect started a writeback
proceeds and stalls the walk.

Operand port i loads a one-hot select register (32 bits) at the end of every
cycle in which ``operand_select_valid[i]`` is set. ``operand_data`` of port i
is a 32-to-1 multiplexer of the registers driven by that one-hot register, so
in the cycle after a valid select it shows the selected register after every
write at the previous edge. There is no other bypass. A core reset clears the
select registers, so ``operand_data`` reads 0 until the first valid select. The
register file itself is never reset.

Capture crossbar and overflow queue
-----------------------------------

The capture registers are loaded at the edge that samples the writeback. In the
next cycle each bank's two capture SRAM write ports (way 0 and way 1) are
assigned as follows.

.. table:: Write port assignment per bank

   ================================  ====================================  ====================================
   Bank state in the cycle           Way 0                                 Way 1
   ================================  ====================================  ====================================
   queued entries and new captures   oldest queued entry                   first new capture in port order
   queued entries, no new capture    oldest queued entry                   second oldest queued entry
   no queued entry                   first new capture in port order       second new capture in port order
   ================================  ====================================  ====================================

The port that writes a value sets the slot's way bit and clears its capture
pending bit at that edge. New captures that get no port enter the queue at the
same edge, in port order. The queue holds 16 entries (valid, bank, row and the
64-bit value) ordered by age of entry. Without a collision the old value is in
SRAM at the end of the cycle after the writeback. A slot retires only with its
capture-pending bit clear, so it is never reused while its old value is in
flight.

Overflow proof
~~~~~~~~~~~~~~

No port can stop a writeback, so the queue must never hold more than 16
entries. Quantities are taken in a cycle, that is, as held after an edge. For
bank b let C_b be the valid capture registers of bank b, Q_b its queued entries
and x_b = C_b + Q_b. Let P_b be the slots of bank b that are allocated, have
the writes bit set and have no writeback sampled yet, and w_b the writebacks
with a write that are sampled for bank b at the end of the cycle. A slot
without the writes bit never writes (core rule 6), so every w_b comes from
P_b. Let X be the sum of x_b, Q the sum of Q_b and W the sum of w_b. Four
ports give W <= 4, and four capture registers give X <= Q + 4.

The assignment above removes min(2, x_b) values from bank b in every case, so
from one cycle to the next

   Q_b' = max(x_b - 2, 0),   C_b' = w_b,   x_b' = max(x_b - 2, 0) + w_b.

P_b falls by at least w_b, since every writeback of a counted slot and every
counted slot that a walk undoes lowers it, and rises by one for each writing
slot of bank b allocated at the edge. A transfer holds at most four
consecutive slots, so it allocates at most one slot per bank.

*Lemma 1 (one bank).* Let F_b be allocations of writing slots to bank b that
are already committed but not yet made, and let
phi_b = max(x_b, 2) + ceil((P_b + F_b) / 2). In a cycle in which no allocation
outside F_b occurs, phi_b does not increase. An allocation from F_b moves one
from F_b to P_b and leaves phi_b unchanged. For a write, with P = P_b + F_b and
w = w_b <= P_b, ceil((P - w)/2) <= ceil(P/2) - floor(w/2). If x_b >= 2 and
x_b' >= 2, then phi_b' <= x_b - 2 + ceil(w/2) + ceil(P/2) <= phi_b, because
ceil(w/2) <= 2. If x_b >= 2 and x_b' < 2, then phi_b' <= 2 + ceil(P/2) <=
phi_b. If x_b < 2, then x_b' = w and phi_b' <= max(w, 2) - floor(w/2) +
ceil(P/2) <= 2 + ceil(P/2) = phi_b for every w from 0 to 4. Since
Q_b <= x_b <= phi_b, no bank ever holds more than its starting phi_b.

*Lemma 2 (all banks).* Call a cycle wide when at least two banks have
x_b >= 2, and narrow otherwise. In a wide cycle the banks give up at least 4
values and take at most W <= 4, so X' <= X, and Q' = sum of max(x_b - 2, 0)
<= X - 4. In a narrow cycle with bank a the only bank with x_a >= 2, every
other bank empties, so Q' = x_a - 2 and X' = x_a - 2 + W <= x_a + 2. In a
narrow cycle with no such bank Q' = 0 and X' = W <= 4. Follow a run of wide
cycles back to the narrow cycle s before it. Then in every cycle of the run
Q' <= X - 4 <= X(s+1) - 4 <= x_a(s) - 2. Hence, from a starting cycle c0 with
no allocation outside F_b after it,

   Q(t) <= max(X(c0) - 4, max over b of phi_b(c0) - 2, 0)   for every t > c0.

The queue therefore grows only while one bank holds every value above two. Two
banks with two or more values each drain at least as fast as four ports can
write.

*Theorem.* The queue never holds more than 16 entries. The rule
max(x_b, 2) + ceil(P_b/2) <= 16 is evaluated for every bank on the state of
cycle c and gates the transfer in cycle c+1. The counts P_b of cycle c miss
three groups of lanes: those in the input register (allocated at the end of
c), those transferring in c (allocated at the end of c+1) and those that may
transfer in c+1 (allocated at the end of c+2). Each group adds at most one
slot per bank, so F_b <= 3 and ceil((P_b + F_b)/2) <= ceil(P_b/2) + 2. Take any
cycle T and let c0 be the last cycle before T in which the rule held. No
transfer after cycle c0 + 1 is allowed before T, so no allocation outside F_b
follows c0. In cycle c0, phi_b <= 16 + 2 = 18 for every bank, and by induction
on T, Q(c0) <= 16 and X(c0) <= 20. Lemma 2 then gives
Q(T) <= max(20 - 4, 18 - 2, 0) = 16. If the rule never held before T, no slot
was allocated and Q(T) = 0. Walks and dropped writebacks only lower P_b and
take no part in the queue.

The rule requires P_b <= 28 in every bank, which allows about 124 writing
slots outstanding in the window at once (112 counted and 12 committed).
Dispatch at full rate, one writing slot per bank per cycle, therefore continues
while each is written back within 28 cycles of its allocation. This is a property of the 16-entry queue. With one drain per bank
the same rule would allow 21 entries (two banks of 28 pending slots, bank 0
written four per cycle and then bank 1).

Verification asserts that the queue never overflows (runs ``collision`` and
``nested``). The two-bank order above fills 14 of its 16 entries in run
``collision``, and the same run's episodes with one bank at a time fill 15.

Retirement
----------

At each edge the retire unit frees, in order from the head, up to
min(4, retire width limit) slots that are done, have capture pending clear and
have fault clear. It stops at the first slot that does not qualify. It frees
no slot at any edge from the one that samples a flush or raises a flush request
up to and including the edge at which the walk ends. ``retire_count`` is a
flop. In cycle c+1 it shows the number freed at the end of cycle c.

Faults
------

The fault bit of a slot is set at allocation when metadata bits [3:0] are
nonzero. When a fault slot becomes the head, done or not, the retire unit reads
its metadata word at the next edge at which retirement is allowed, and raises
``flush_request_valid`` with ``flush_request_tag`` and ``flush_request_meta``
at the edge after that. That edge is E0. The request is high for exactly one
cycle. The walk undoes the fault slot and every younger slot. When a redirect is
sampled at the same E0, the fault wins and the redirect is ignored. No fault is
raised during a walk. A fault slot that survives a walk is found again when the
walk has ended.

Flush and walk
--------------

A redirect undoes every slot younger than ``flush_tag``. A fault undoes its own
slot and every younger one. The oldest undone slot is the flush point. The edge
that samples the redirect, or raises the flush request, is E0.

A fault undoes every slot in the window, and the core learns of it only from
``flush_request_valid`` in the cycle after E0. From E1 until that walk ends
every writeback is therefore dropped, with no register write, no capture and no
state change. A redirect comes from the core, which sends no writeback for a
slot that the redirect undoes after the redirect's cycle (core rule 7), so a
redirect walk drops nothing. A writeback sampled at E0 is kept in both cases,
and the walk waits for its capture and restores it. The done and wrote bits of
a slot are cleared at its allocation, not when a walk undoes it, so a writeback
sampled at the same edge as the undo still marks the slot for restore. A
redirect sampled from E1 until a fault walk ends is ignored and not counted,
because the core may still present one in the cycle in which
``flush_request_valid`` is high and the fault has already undone every slot. Keeping the drop to a
registered flag, rather than a comparison of each writeback tag with the flush
point, leaves the late writeback inputs a short path to the register clock
gates. The walk
ends at the edge that writes the restores of its last row, whether or not that
row has a slot to restore, or at E1 when it undoes nothing.

The walk visits one group (one row of the four banks) per cycle, from the row
of the youngest undone slot back to the row of the flush point. In a visit only
the undone slots of that row that have the wrote bit set are restored. A group
is read only in a cycle in which none of its slots has capture pending set, so
the walk never reads a value that is still in a capture register, in the queue
or being written at the same edge. The rule holds at the start of a walk and in
every extension.

.. table:: Walk timeline without contention

   =====  =================================================================================
   Edge   Event
   =====  =================================================================================
   E0     flush sampled or raised, lanes of this cycle dropped, retirement stops
   E1     captures sampled at E0 reach SRAM, writebacks of a fault walk dropped from here
   E2     first group read (metadata SRAM and both capture SRAMs of each bank)
   E3     read data registered
   E4     restore registers loaded with the old value and the metadata target
   E5     first restores written into the register file
   =====  =================================================================================

The slot of bank b in a group is restored through write port 3 - b. The slot in
the lowest-numbered bank is the oldest of a row, and the highest-numbered of the
restoring ports wins when two of them name one register, so the oldest undone
slot's old value, which is the value from before the whole group, is the one
that remains. Older groups are written in later cycles and override
younger ones. Restores go to the metadata target and do not capture.

Any writeback that is kept means that no restore is written at the end of its
cycle. A dropped writeback writes nothing and does not delay the walk. The read
pipeline holds in a cycle with a kept writeback, so
the walk loses at least one cycle, and longer while a capture is pending in a
group still to be read. The tail moves to the flush point at the edge that
accepts the flush or its extension, and the head is unchanged. Dispatch stays
blocked until the walk ends, so ``dispatch_ready`` can be high from the cycle
after the edge at which the walk ends.

A redirect sampled during a walk, up to and including the edge at which it
ends, extends the walk when it names a slot older than the youngest surviving
one. The new flush point replaces the old one. If the read of the old flush
point's row has not yet been presented to the SRAMs, the walk reads that row
once, with the new flush point. If that read was presented at or before the
edge that samples the extension, the walk reads the row again next when the
row holds such slots, restoring only the slots older than the old flush point
and not older than the new one, and then goes on to older rows. The re-read waits for the capture-pending rule
like any read. Its restores are written after those of the first read, so the
older slots' values remain. A redirect that names the youngest surviving slot
undoes nothing more and is ignored. Core rule 8 excludes a redirect that names
an undone slot.

A walk visits G rows, where G is the number of rows between the rows of the
youngest undone slot and of the flush point, both counted. Without contention
the last restores are written at E(G + 4). When the undone slots start at a row
boundary, G = ceil(N/4) for N undone slots, so a walk of the whole window ends
by E(``HISTORY_DEPTH``/4 + 4), which is E52 for 192 slots and E68 for 256. A window whose oldest
undone slot is not at a row boundary visits its first and last rows
separately. The worst case is a fault at the head of a window that was full,
which undoes every slot but the one that retired ahead of it. With the fault
slot in lane 2 or 3 it visits ``HISTORY_DEPTH``/4 + 1 rows and ends by
E(``HISTORY_DEPTH``/4 + 5), E53 for 192 slots and E69 for 256. Both meet the
69-cycle limit and the goal of at most five cycles beyond ``HISTORY_DEPTH``/4,
and run ``walk`` measures the worst case for that goal. The statement of
work counts these cycles from the flush, which for a fault is the flush request
at E0. E0 comes two edges after the fault slot becomes the head, so the first
restore is written seven cycles after that.

The ring
--------

The ring is a daisy chain of 8-bit nodes on ``ring_clk``. This block is one
node with one register stage from ``ring_in`` to ``ring_out``. The frame
format, the node registers and the status bits are in the interface
specification.

The node register stage passes every byte with one ``ring_clk`` cycle of delay.
It counts the valid bytes of a frame and returns to the header position after
any byte with ``ring_in_valid`` low. A frame for this node is recognized on its
header, so the header's status is set from the header alone (done for a read or
a write, error for a reserved operation). The header leaves the node before the
address arrives, so an unknown address cannot be reported in the status. A read
of an unknown address returns 0 and a write to an unknown or read-only address
changes nothing. Reads replace the data byte with the register's value at the
edge that registers the data byte, and writes take effect at that edge.

Mode transfer
~~~~~~~~~~~~~

The mode word (retire width limit, counter enable and counter clear) crosses
into the core domain through a four-phase, level handshake. The ring side loads
a transfer word from the mode register, raises its request, and holds the word
stable until the acknowledge returns low. The core side copies the word when it
sees the synchronized request and raises its acknowledge. The ring side starts
a transfer after every write to the mode register, after a ring reset, and when
the core side asks for one after a core reset. A request that arrives while a
transfer is in progress starts a new transfer, with the mode register's value
at that time, once the current one has completed. The core side holds a mode
ready flag, cleared by a core reset and set by the first word that arrives
after it. While the flag is low, the core side asks for a transfer by that
level alone, and it uses retire width limit 4, counter enable 1 and counter
clear 0. The mode transfer busy status bit is high from the request of any
transfer (a mode write, a ring reset or the core's request) until the
acknowledge of the last one returns low with no further transfer pending.

Snapshot
~~~~~~~~

A ring write of 1 to bit 0 of the control register starts a snapshot if none is
busy. The ring side raises a four-phase request. The core side, on the
synchronized request, copies the live counters into its holding register and
acknowledges. The ring side, on the synchronized acknowledge, copies the held
word into the ring-domain buffer and sets complete. Ring reads return only that
buffer, which the core domain never writes. The holding register is written
only on a synchronized request and is not reset by the core reset, so it is
stable while the ring side copies it.

A snapshot starts at the ``ring_clk`` edge r that registers the data byte of
the write, and the buffer is copied at edge s. Edge r clears the complete and
overlap bits. The ring side sets the overlap bit when it sees the synchronized
core reset at any edge from r to s + 2, or the synchronized mode ready flag low
at any edge from r + 1 to s + 2. A low mode ready flag is the core's post-reset
request, so a snapshot that starts while that request is still pending is
marked overlapped, even when the reset ended earlier. If the core is in reset
at edge r, the ring side raises no request. At edge r it loads 0 into the
buffer and sets complete and overlap, so the buffer never takes a holding
register that was not written.

Counters
~~~~~~~~

The eight counters are in the core domain, 32 bits each, saturating at all ones
and reset by the core reset. They count only while counter enable is set and
are held at zero while counter clear is set. The events that each counts are
defined in the interface specification.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously. Each passes a
three-flop synchronizer on its own clock, on both edges, and no flop of the
block has an asynchronous reset. The second stage is the early reset and the
third the reset of the logic. Every flop of a domain resets synchronously from
its third stage, except the register file, the SRAMs, the core-side snapshot
holding register and the data registers that are read only under a valid bit
(the dispatch metadata, the capture values, the queue values and the walk's
read and restore values). A reset gate on those would lengthen the capture
read and the write paths and change nothing that is seen. The clock of a domain must run while its reset is held. In
``scan_mode`` the logic's reset comes straight from the inverted pin, so the
tester controls it.

Let rst_n be first sampled low at edge j. The early reset is high after edge
j+1, so ``dispatch_ready`` is low from the cycle after edge j+2. The logic
resets at every edge from j+3 while the reset is held, and no lane is accepted
at an edge that clears it. Let rst_n be first sampled high at edge k. Edge k+2
is the last that resets the logic, and the cycle that ends at edge k+3 is the
first cycle after the reset. Inputs sampled up to edge j+2 are taken, those
sampled from edge j+3 to edge k+2 are ignored, and those sampled from edge k+3
on are taken. The ring domain follows the same count on ``ring_clk``.

.. table:: Reset of one domain alone

   ==============  ===================================================================================
   Domain          Effect
   ==============  ===================================================================================
   core            Empties the history buffer (head, tail, slot state, walk, capture registers, queue),
                   clears the operand select registers, the counters and the mode ready flag, holds
                   ``dispatch_ready``, ``retire_count`` and ``flush_request_valid`` low and ignores
                   writebacks, flushes and operand selects. Register values, SRAM contents and the
                   holding register are kept. A walk in progress stops, so registers are left partly
                   restored. After the reset the core side asks the ring for the mode word and
                   ``dispatch_ready`` stays low until it arrives. Until then the core side uses
                   retire width limit 4, counter enable 1 and counter clear 0. The ring keeps
                   running.
   ring            Returns the mode register to its defaults, clears the status bits and the snapshot
                   buffer, and drops bytes on ``ring_in`` (``ring_out_valid`` low). After the reset
                   the ring side sends the default mode word, which the core follows. A snapshot in
                   progress is lost. The core keeps working with its current mode word meanwhile.
   ==============  ===================================================================================

Clocks and scan
---------------

``clk`` drives about 7,100 flops, 49 clock gates (32 of them for the registers) and 24 SRAM clock
pins. Each register-file gate is an ICGx1 whose enable is the register's write
enable and whose test enable is ``scan_enable``. Only ``scan_enable`` opens the
gates. A mode bit that forced them on would write registers that no slot
records. ``ring_clk`` has its own small tree in the south.

The tree is built by the flow's own set-up and taps around the tree builder.
Its wires are estimated as M5, and the clock nets are routed on M5 and M6. The
SRAM clock pins are taken off ``clk`` before the tree is built and fed
afterwards from taps about 40 ps ahead of the mean register arrival (35 to
42 ps in run 08), since the SRAM's 55 ps derated hold at FF would otherwise
take thousands of hold buffers (6,306 in run 07, 2,194 in run 08). The SRAMs'
read enables are decoded from the writeback inputs through the walk logic,
so their setup at SS has little slack with that skew, and the repair after
the tree closes it. The 32 register-file gates are the earliest sinks of the
tree, since each gate's 64 registers span the register file and make a
subtree of about 170 ps at SS. Two BUFx2 delay stages ahead of each gate move
the gate and its registers about 41 ps later. That gives the gates' enables,
decoded from the writeback target inputs, their setup time, and the operand
reads give up as much of their margin (run 08).

.. table:: Flop estimate

   ===========================================  ======
   Group                                        Flops
   ===========================================  ======
   register file                                 2,048
   one-hot operand selects (eight copies)        1,024
   capture registers and queue                   1,460
   slot state (192 x 7)                          1,344
   dispatch input register                         260
   walk read and restore registers                 560
   counters and holding register                   512
   control and synchronizers                       about 100
   ring domain (stage, registers, buffer)          about 300
   ===========================================  ======

Full scan uses eight chains that never mix clock domains. Chain 7 holds the
ring-clock flops. Chains 0 to 6 share the core flops equally, about 1,010 each,
so a full shift at 100 MHz takes about 10 us. The ASAP7 scan flops (SDFH) have
an inverting output, so scan data inverts at every flop. The shift simulation
predicts ``scan_out`` from the parity of each chain.

Memories
--------

Twelve ``fakeregfile_64x64`` macros (64 words of 64 bits, one read and one write
port, 8.36 x 28 um, pins on the west edge on M4) are each behind
``sram_64x64``. Four hold the metadata banks and eight the capture values, two
per bank. The wrapper drives ``rclk`` and ``wclk`` from one clock and ties
``wmask_in`` high. The macro has typical-corner Liberty only, which sign-off
derates by 10%, so clock to output (218 ps) and setup (50 ps) read as 240 ps and
55 ps. Read data is valid 240 ps after the edge that samples the address and
is registered at the next edge, which leaves about 900 ps. Every figure that
rests on these views is an estimate.

No SRAM is read and written at one address at one edge. A metadata row is read
only for slots in the window, which are never being allocated, and a capture
row is read only when none of its slots has capture pending.

Timing budgets
--------------

The period is 1,176 ps, with 35 ps setup and 8 ps hold uncertainty and 5%
derates on cells and nets, at SS (0.63 V, 100 C) for setup and at SS and FF for
hold. Port budgets are measured from the mean clock arrival at the port
registers. Every port has a BUFx2 driver and a 10 fF load.

.. table:: Budgets inside the block

   =============================================  ============  ==============================================
   Path                                           Port delay    Available
   =============================================  ============  ==============================================
   operand select to one-hot select register      765 ps in     1176 - 765 - 35 = 376 ps less setup, about 350
   one-hot select register to ``operand_data``    765 ps out    376 ps, about 358 ps after derate
   writeback to register clock-gate enable        590 ps in     551 ps less gate setup and the gate-to-leaf
                                                                delay, about 475
   writeback to capture register                  590 ps in     551 ps less setup, about 530
   dispatch and flush to their registers          530 ps in     611 ps less setup, about 590
   ``retire_count`` and ``flush_request_*``       590 ps out    551 ps
   ``dispatch_ready``                             530 ps out    611 ps
   ring ports on ``ring_clk``                     5 ns          4.965 ns
   every port in ``shift`` (10 ns)                5 ns          4.965 ns
   =============================================  ============  ==============================================

The write enable of a register passes the registered fault-walk flag before it
reaches the clock gate. The gate's clock arrives earlier
than the register's by the gate and the tree after it, so that path has about
475 ps, and signoff checks it as a gating setup check at SS.

The operand read is the binding path. The decode is done in the input cycle,
the one-hot select registers sit at the vertical middle of the array, word
lines run on M7 over at most half its height, and the read slices use SLVT
(about 13% of cells, within the 32% limit). The base must close that path with
at least 40 ps of setup slack at SS, which the final revision's read checks
will use.

Floorplan
---------

The plan estimated about 7,300 um2 of cells and 2,810 um2 of SRAMs, or a core
of about 120 x 192 um at 44% starting utilization and 1.6 times as tall as
wide. The RTL was frozen at commit a9fdea3. The flow's synthesis of it (run 07)
has 59,439 standard cells and the 12 SRAMs, 10,672 um2 by Yosys's count
(2,750 um2 of it SRAMs), and at 44% with an aspect of 1.6 and a 2 um margin
the floorplan gave a die of 127.448 x 201.517 um with the core from
(2.052, 2.16) to (125.442, 199.26) um, 123.39 x 197.10 um. The floorplan
takes that outline as a number (``DIE_AREA`` and ``CORE_AREA``).

.. table:: Pins per edge

   ======  =========================================================  =====
   Edge    Ports                                                      Pins
   ======  =========================================================  =====
   north   dispatch, operand select, retire, flush, flush request,    373
           ``machine_check``
   east    ``writeback_*`` and ``operand_data``                       576
   south   clocks, resets, ring and scan                              40
   ======  =========================================================  =====

* West. Two columns of six SRAMs, both mirrored so that their pins face east,
  the western column against the core edge and a routing channel between them.
  Six macros stack to 168 um, which leaves about 24 um of the 192 um height for
  halos. From the north come metadata banks 0 and 1, then banks 2 and 3, then
  the capture pairs of banks 0 to 3 with each bank's two capture SRAMs side by
  side. The strip is about 30 um wide.
* East. The bit-sliced register file along the east edge with its slices in bit
  order, grouped by byte. The 192 um edge is divided into 72 columns of
  2.67 um, eight for the bits of each byte and one left free after each byte
  for the final revision's parity slice. Each slice's eight pins
  (``writeback_result`` and ``operand_data`` of that bit on all four ports) sit
  in front of it, and the writeback control pins sit at its middle.
* Middle. Capture registers, crossbar and queue beside the capture SRAMs, the
  walk datapath between the SRAMs and the register file, slot state and
  retirement in the centre, and dispatch under the north pins.
* South strip. Ring node, counters, reset synchronizers and the scan ports.
* North pins. Dispatch over the western half toward the metadata SRAMs,
  operand select at the eastern end, and retire, flush and flush request
  between them.

Register-file wiring
~~~~~~~~~~~~~~~~~~~~

The register file's select lines and register clocks run along the height of
the array and cross every slice. Each of the 128 write lines (one per register
and write port) and the 128 capture lines (one per register and writeback
port) has one load in each of the 64 slices, and each of the 32 register clock
gates drives one flop in every slice. These 288 nets run the full height, so
each takes one vertical track at every height of the array. The operand lines
stay within their byte, because each byte of slices has its own copy of the
128 one-hot select registers.

Vertical tracks come from M3, M5 and M7. M3 also serves pin access and the
wiring inside the slices, so the budget below counts M5 and M7 only. A power
strap keeps out every track within 72 nm of its edges, which is the technology
LEF's spacing beside a wire wider than the minimum. Each M5 pair (two 0.12 um
straps 72 nm apart) therefore blocks 10 tracks in every 5.4 um, and each M7
pair (two 0.544 um straps 0.544 um apart) blocks 22 tracks in every 10.8 um.

.. table:: Vertical tracks over a column 25 um wide

   =====  =====  ============================  ======  ====  ==========  ===================
   Layer  Pitch  Straps                        Tracks  Free  Adjustment  Counted by routing
   =====  =====  ============================  ======  ====  ==========  ===================
   M5     48 nm  0.12 um pair every 5.4 um     521     480   0.3         336
   M7     64 nm  0.544 um pair every 10.8 um   390     325   0.2         260
   total                                       911     805               596
   =====  =====  ============================  ======  ====  ==========  ===================

The 288 full-height nets take 36% of the free M5 and M7 tracks of a 25 um
column, or 48% of what the global router counts after its layer adjustments,
and 9 um of the width would hold them. With one driver for each group of eight
slices, every write and capture line also has a group net along its eight
slices, so 256 group nets and 128 operand lines run beside the trunks at any
height. These 384 short nets take M3 and the M5 tracks that the trunks leave.
On M7 alone, as design review finding R9 places the operand word lines, the
256 select trunks would take 79% of the free M7 tracks (20 um of the 25 um),
with the clocks and every other vertical net on M5 and M3. The column is wide
enough for the trunks and clocks on M5 and M7 together, but not for every
select line on M7.

Horizontally, M6 gives 13 free tracks per micron of height (about 35 over one
2.67 um slice column). A trunk drops only to its eight group drivers, so the
drops take 2,048 M6 crossings in the whole array, against 16,384 when every
line reaches all 64 slices on one net.

Note that global placement does not keep the slices in this column. In run 19
the storage flops of the placed design lie between x = 73.5 and 113.1 um, about
40 um wide, and between y = 3.5 and 180.4 um. The flops of one slice spread over
13.8 um of height at the median (36 um at most), and 6 of the 64 slices lie more
than eight places out of bit order. The group drivers are therefore assigned to
slices by their placed height, in groups of eight, and not by bit number.

Such a structure was built into the flow for a trial (run 21): a driver for
each line and each group of eight slices, with the trunks on M5 to M7. It
lengthened the wire by 7.6%, because every trunk had to reach both columns of
slices, and made setup over the global routes worse (-467.1 against -205.4 ps
before the repair at global routing), so it is not part of the flow. It
needs the slices held in one column in bit order first.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, M5 straps over each SRAM to
reach its M4 supply stripes, and M7, M8 and M9 straps, with M8 and M9 carrying
the main distribution. Signals are routed on M1 to M7. The supply enters
through the chip's bump array. Each rail's bump columns are 50 um apart, and
the VDD and VSS columns are interleaved 25 um apart. The IR analysis feeds each
rail at its bump sites on M9. Each bump lands on a 12 um pad, which covers two
or three M9 straps of its rail, and the analysis feeds every strap under the pad
at three points 4 um apart. A single point on one 1.6 um strap would add the
spreading resistance of thin M9 around that point, which a pad does not have.

The static drop limit is 3% per rail, 21 mV at the 0.7 V of TT, the corner of
the power analysis, counting each SRAM at 3 mW. The twelve SRAMs draw 36 mW, about 70% of the block's current, in the
western strip. With the nearest bump column 49 um away the drop was estimated
at 22 mV before the local M4 to M7 stack. The block's origin on the bump grid
therefore puts a VDD column (x = 5 um) and a VSS column (x = 30 um), 25 um
apart, over the SRAM strip (x = 2 to 29 um); the VSS pads reach 5 um into the
strip's eastern SRAM column, and M8 and M9 straps cover at least 30% of their layer per rail. The
integration notes state both. In a hierarchy the 3% is shared between the
levels, since their drops add.

signoff ir and signoff power count each SRAM at its Liberty power on the
workload (4.7 mW in run 16), with no power added by the limits. That is above
the 3 mW that this section budgets, so the drop is judged on the safe side.
On run 10's
routed database it read 3.05% (VDD) and 4.64% (VSS) with one feed point a bump,
and 2.34% and 2.83% with the pads above, both worst at the north-western
metadata SRAMs; run 16's routed database read the same 2.34% and 2.83%. Those
three runs counted a further 3 mW on every SRAM, 7.7 mW in all.

The M8 and M9 straps are 1.6 um wide every 5.2 um, 1.0 um apart: the
technology LEF asks 1.0 um between wires of that width over a parallel run of
1.8 um or more, and each rail keeps 31% of both layers. Runs up to 18 had 1.6 um
straps every 4.8 um, 0.8 um apart (review finding U1). The grid is frozen with
this change for both revisions.

Final revision
--------------

The final revision adds byte parity on each register, checks on the four
operand reads and on the four capture reads, an error log in the ring node and
the ``machine_check`` output. It keeps the base revision's outline, pins and
pin order, macro placement and power grid, and the sections above hold for it
except where this section says otherwise. It is signed off as the variant
``final`` of ``history_unit`` with the base's limits, and its outline, pins and
pin order are compared with the base's. What is seen at the ports and in the
ring registers is given in the interface specification (Final revision).

.. table:: Units added or changed

   ====================  ======================================================================
   Unit                  Change in the final revision
   ====================  ======================================================================
   ``register_file``     eight parity slices, 32 parity clock gates, four ``parity_generator``
                         instances (one per write port), ``written_bits`` (32 written bits,
                         their set terms and lookups), read valid flags and read index
   ``capture_crossbar``  eight old parity bits, a check qualified flag and the target register
                         with each capture register
   ``byte_check``        new unit, byte checks and check registers of four ports, instanced as
                         ``operand_check`` and ``capture_check``
   ``error_report``      new unit, error accumulator, report holding register and request,
                         synchronizers, ``machine_check``
   ``ring_node``         live and taken error logs, report acknowledge, two synchronizers,
                         inject mask register, mode word of 13 bits, identity
   ``history_unit``      a third reset synchronizer, which takes the ring node's reset into ``clk``
   ====================  ======================================================================

Parity storage
~~~~~~~~~~~~~~

Each register carries eight parity bits, one for each byte. Parity bit k is the
exclusive OR of bits [8k+7:8k], so a byte and its parity bit together hold an
even number of ones. Bit k of the 32 registers forms parity slice k, which is
placed in the column left free after byte k (Floorplan). A parity slice is a
data slice whose write data are parity bits. It has the same storage and write
selects, four operand read trees driven by byte k's copy of the one-hot select
registers and four capture read trees driven by the writeback target lines.
Its flops are clocked by 32 parity clock gates (``parity_gate``), one for each
register. A parity gate is an ICGx1 like the register's data gate, with the
same enable net and ``scan_enable`` as its test enable. It drives the
register's eight parity flops, and the data gate keeps its 64 (Timing).

Each write port has a parity generator for each byte, 32 in all, each a tree
of seven XOR2 cells and one XOR2 with the byte's bit of the inject mask. A
generator takes the port's write data after the choice between
``writeback_result`` and the restore value, so a writeback and a restore alike
store parity computed from the value written. While bit k of the core side's
copy of the inject mask is set, parity bit k of every write is stored inverted.
The mask is for test and is zero in normal operation. The parity slices use the
data slices' write selects, so the data and the parity of a register always
come from the same port at the same edge. When two ports write one register at
one edge, the data and parity of the highest-numbered writing port are taken
together. A register's data gate and parity gate share one enable, so they open
or stay closed together, and a closed register changes neither.

The capture SRAMs hold 64-bit values, so parity is not saved with an old value,
and a restore generates parity again from the restored value. The old value is
therefore checked when it is captured (Checks). Without that check, an upset in
a register that a younger slot overwrites and a redirect then restores would
be written back with good parity and never be seen. An upset in a capture SRAM
or in the overflow queue is not detected, because the macros have no spare
bits. A writeback of a wrong value, for example one that the core computed
from a failed read, also gets good parity, and its error was logged by the read
that returned it.

Written bits
~~~~~~~~~~~~

The register file and its parity bits have no reset, so after power-up or a
scan test they hold arbitrary values with arbitrary parity. Each register
therefore has a written bit, and a read or a capture of the register is checked
only when that bit is set. The bit is cleared at every edge at which the core
logic is in reset and set at every other edge at which a kept writeback with
``writeback_write`` set names the register. A restore needs no set term. The
value that it restores was captured by a writeback to the same register after
the last core reset, because a core reset empties the history buffer, and that
writeback set the bit.

The set term of a register is formed from ``writeback_valid``,
``writeback_write``, the target lines of the four ports and the registered
fault-walk drop flag. It is not taken from the write selects or the clock-gate
enables, whose decode from ``writeback_valid`` is the block's most critical
write path. Each writeback port reads the written bit of its target through the
target lines in the writeback cycle, and each operand port reads the bit at its
read index in the cycle after the select.

The written bits reset with the core, like the rest of the check pipeline. A
register keeps its value and good parity across a core reset (core rule 5 holds
from power-up), but its reads and captures are not checked until it is next
written (design review, V8).

Checks
~~~~~~

Operand reads and captures are checked in the same way, in the cycle after the
value is read and off the read paths. Each check has a qualified flag, eight
byte results and the register index, which are registered and reach the error
report unit at the log edge, two edges after the read.

.. table:: Check pipeline of one port

   ========  ========================================  ==========================================
   Edge      Operand read (select sampled at c)        Capture (writeback sampled at w)
   ========  ========================================  ==========================================
   c, w      one-hot select registers (base), read     capture register (base), its eight old
             valid flag, read index                    parity bits, capture qualified flag,
                                                       target register
   c+1, w+1  check registers: eight byte results,      check registers: eight byte results,
             check qualified (read valid flag and      check qualified (capture qualified flag),
             written bit at the read index), index     index (target register)
   c+2, w+2  log edge: error report unit and           log edge: error report unit and
             ``machine_check``                         ``machine_check``
   ========  ========================================  ==========================================

The read valid flag is loaded at each edge, and the read index is loaded from
``operand_select`` only on a valid select, beside the one-hot select registers.
The capture qualified flag is loaded at each edge and is set for a kept
writeback with ``writeback_write`` set whose target's written bit was set
before the edge.

Byte check k of an operand read is an XOR tree over the eight bits of byte k
of ``operand_data`` in cycle c+1 and the parity slice's read of the same
register. Both are read through the same one-hot select registers, so both
show the register as it is after the writes at edge c. The first level of each
tree, an XOR2 of two adjacent bits, is placed between the two slices' output
drivers, and the rest of the tree in parity column k. Byte check k of a capture
is an XOR tree over byte k of the capture register and its old parity bit k,
placed beside the capture registers. The 32 byte results of each side are
loaded at every edge, with no clock gate.

A check is in error when its qualified flag is set and one or more of its byte
results fail. The read valid, capture qualified and check qualified flags reset
with the core.

Error report and machine check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error report unit is on ``clk`` beside the ``machine_check`` pin. It resets
only from the ring reset: a third synchronizer takes the ring node's own
synchronized reset into ``clk`` (Resets and scan), so a core reset alone leaves the unit, the ring log and
``machine_check`` as they are. A ``machine_check`` that is high at a core reset
stays high until its errors have been taken.

At each log edge the unit adds the checks in error to its accumulator, which
holds a count and a first error. The count is 8 bits wide and saturates at 255,
and a log edge with n checks in error adds n. At an edge at which the count was
zero, or at which the accumulator starts again, the first error is taken from
that edge's first check in error, in the port order that the interface
specification gives. It holds the source (operand read or capture), the port,
the register (the check index) and the byte mask (the failing byte results).

``machine_check`` is a flop beside its pin. It is set at each log edge with an
error and then stays high while the accumulator's count is nonzero, while the
report request or the synchronized report acknowledge is high, or while the
synchronized error flag of the live log is high. It falls at the first edge at
which none of these holds and no error is logged. It is therefore high from an
error until the ring log has received the error and software has taken it, and
the pin and the log agree. A level held until then is used rather than a pulse
for each error, because the chip's error controller may sample the pin on a
slower clock and could miss a single 1.176 ns pulse. A second flop loaded with
the same value, kept apart in synthesis, drives the long wire to the ring
side's synchronizer, so the pin's flop drives its pin alone.

Reports cross to the ring node through a four-phase level handshake like that
of the mode transfer, run from the core side. At an edge at which the report
request and the synchronized acknowledge are low and the accumulator's count
is nonzero, the unit copies the accumulator into its 24-bit report holding
register, raises the request and starts the accumulator again with that edge's
errors. At the first ``ring_clk`` edge at which the synchronized request is high
and the acknowledge low, the ring node adds the held count to the live log's
count (saturating at 255), takes the held first error if the live log's error
flag is clear, sets the flag and raises the acknowledge. The core side lowers
the request when it sees the acknowledge, and the ring side lowers the
acknowledge when it sees the request low. The holding register is written only
while the handshake is idle, so it is stable whenever the ring node may copy
it. A core reset does not reach the handshake, so a report in progress
completes.

The ring node keeps the log in two parts. The live log (error flag, count and
first error) takes the reports. The taken log (count and first error) is what
software reads. A ring write of 1 to bit 0 of the error status register (a
take) copies the live log into the taken log and empties the live log at one
``ring_clk`` edge, and a report taken by the ring node at the same edge is
added to the emptied live log. Every report therefore appears in exactly one
take, and no error can arrive unseen between a read and a clear. The core side
sees the flag fall through its synchronizer, and ``machine_check`` falls once
every error that the core side has logged has been reported and taken.

.. table:: Clock-domain crossings added

   =========================  ============  ====================================================
   Signal                     Into          Scheme
   =========================  ============  ====================================================
   report request             ``ring_clk``  two-flop synchronizer
   ``machine_check`` copy     ``ring_clk``  two-flop synchronizer, read in the error status
   report acknowledge         ``clk``       two-flop synchronizer
   live error flag            ``clk``       two-flop synchronizer
   report holding register    ``ring_clk``  held stable, loaded into the live log on the
                                            synchronized request
   ring node's reset          ``clk``       three-flop reset synchronizer, resets the error
                                            report unit
   mode word                  ``clk``       as in the base, 13 bits with the inject mask
   =========================  ============  ====================================================

Like the base's crossings, each must settle within one core period ahead of its
synchronizer. The inject mask travels in the mode word, and a write to the
inject mask register starts a mode transfer like a write to the mode register.

Resets and scan
~~~~~~~~~~~~~~~

The third reset synchronizer is built like the other two and resets the error
report unit, its holding register included, and no other flop. The parity bits
and the data, parity, index and byte result registers of the checks are not
reset, under the base's rule for storage and for data read only under a valid
bit (Resets). The other flops that this revision adds reset with their domain.

.. table:: Reset of one domain alone, additions of the final revision

   ======  ===================================================================================
   Domain  Effect
   ======  ===================================================================================
   core    Clears the written bits, the read valid, capture qualified and check qualified
           flags and the core's copy of the inject mask, which reads 0 until the mode word
           arrives. The register values and their parity, the error report unit,
           ``machine_check`` and the ring log are kept. Checks already registered are
           logged, and a report in progress completes. Reads selected and writebacks sampled
           at the last edge before the logic resets are carried out but not checked.
   ring    Clears the live and taken logs, the acknowledge, the ring-side synchronizers and
           the inject mask, and through the third synchronizer the accumulator, the holding
           register, the request, the core-side synchronizers and ``machine_check``. Errors
           not yet taken are lost on both sides, and none is reported twice. The checks keep
           running, and errors logged while the error report unit is in reset are lost. After
           the reset the ring side sends the mode word with a zero mask.
   ======  ===================================================================================

The ring node reaches its reset up to three ``ring_clk`` periods after
``ring_rst_n`` falls, and the core side takes that reset, not the pin, a few
``clk`` periods later. The error report unit is therefore in reset for as long
as the ring node is, and leaves it only after the ring node has cleared its
acknowledge and error flag. Taken from the pin, a ring reset of two
``ring_clk`` periods let the unit leave its reset before the ring node entered
its own, so that a stale acknowledge dropped a new report and a stale error
flag raised ``machine_check`` with no error (bench run test=ring_reset). The
interface specification gives the edges of both domains.

The check pipeline takes only the core reset and the error report unit only the
ring reset. Both resets are therefore needed at power-up and after every scan
test, with the ring reset ending inside the core reset (interface
specification, Final revision). The error report unit then starts with the
qualified flags held at zero, and the mode word that the core receives after
its reset carries a zero mask.

In shift the added flops take scan data, so the written bits, the check
registers, the error report unit, the log, the inject mask and
``machine_check`` hold scan data, and ``machine_check`` follows its chain like
the other registered outputs. The check registers have no clock gate. The
parity gates take ``scan_enable`` as their test enable like the data gates, so
shift opens them together.

Timing
~~~~~~

.. table:: Paths added or loaded by the final revision

   ========================================  ==========================  ============================================
   Path                                      Available                   Added
   ========================================  ==========================  ============================================
   ``writeback_result`` to parity flop       about 530 ps, as the data   three XOR2 levels and the inject XOR2, about
                                                                         170 ps at SS
   writeback decode to selects and enables   as in the base              72 slices instead of 64 on each write select
                                                                         line, nine more loads (eight parity capture
                                                                         trees, the written-bit set term and lookup)
                                                                         on each target line, about an eighth more
                                                                         load, about 5 ps for each buffer stage, and
                                                                         the parity gate on each register's enable
   ``operand_select`` to read index          about 350 ps, as the        one flop input on each select pin
                                             one-hot selects
   select register to ``operand_data``       376 ps, about 358 ps        a ninth slice on each select line, 1.0 fF of
                                             after derate                gate and 2.7 um of wire on about 13 fF,
                                                                         about 3 ps through its BUFx2
   register-file flop to ``operand_data``    376 ps less the register    one XOR2 input and about 1.3 um of wire,
                                             leaves' lateness            about 1.1 fF on each output net, 1 to 4 ps
                                                                         by its driver (BUFx4 or OR4x1)
   read data to operand check registers      1,141 ps less setup         byte check trees
   capture registers to check registers      1,141 ps less setup         byte check trees
   check registers to the log edge           1,141 ps less setup         error terms, first-error choice, count adder,
                                                                         wires to the north-east corner
   ``machine_check`` flop to pin             551 ps (590 ps out)         nothing, the copy flop drives the crossing
   ========================================  ==========================  ============================================

The delays are read from the SS Liberty tables at the loads given, with wire at
the platform's 0.173 fF/um. The base keeps at least 40 ps of setup slack at SS
on the operand outputs for these checks (Timing budgets). In the final revision
the operand outputs must meet setup at SS with no reserve left. The reads
launched by the select registers lose about 7 ps. The reads launched by the
register-file flops lose up to 4 ps at the output net and whatever the final
revision's tree adds to the register leaves' arrival. The register-file leaves
of the final revision's tree may therefore arrive at most 25 ps later at SS
than the base's, taken as the mean over the data slices' clock pins (design
review finding V13). The first tree of the final revision clocked the parity
slices from the data gates, 72 flops on each gate, and its leaves came 46.7 ps
later than the base's (run 35 against run 28). The parity slices therefore
have 32 clock gates of their own, each enabled by the same net as its
register's data gate, so the data subtrees keep their 64 flops. That adds
32 ICGx1 (8.4 um2) and 0.4 fF on each enable, on the gating setup path of
about 475 ps. Each parity gate takes the same two delay stages ahead of its
clock pin as its register's data gate, so both gates sample their shared
enable at the same time and the parity leaves arrive with the data leaves,
not ahead of them. Their subtrees route at the default width and spacing: the
64 gates stand together at the array's middle, and with the tree's
non-default rule on every gated trunk global routing did not converge around
them. At the tree stage of run 38 the data slices' clocks averaged 404.1 ps at
SS over placement estimates against the base's 385.5 ps (run 26), and the
parity slices' 408.3 ps.

The write select and target lines feed the paths that miss setup by 226 ps at
SS in runs 16 and 17, so the repair of the final revision must absorb their
added load as well. ``machine_check`` is a port register and keeps to the same
clock skew limit as the other port registers.

Floorplan and area
~~~~~~~~~~~~~~~~~~

The parity slice of byte k is placed in the column left free after byte k, so
it shares the byte's select wires and its write data stay beside it (Floorplan). Each
parity clock reaches one flop in each of the eight parity slices and runs the
full height of the array beside the register clocks. The register file then has
320 full-height nets, which take 40% of the free M5 and M7 tracks of a 25 um
column, 54% of what the global router counts, and about 10 um of its width
(Register-file wiring). The read valid flags and read index sit beside
the one-hot select registers, the capture parity and check beside the capture
registers, and the error report unit beside the ``machine_check`` pin. The
written bits sit at the vertical middle of the register file beside the read
index, where the target lines pass. The ring side of the log and the inject
mask register are part of the ring node in the south strip, and the third reset
synchronizer sits with the other two. ``machine_check`` keeps the pin that the
base places for it on the north edge on M5, between ``flush_request_meta[63]``
and ``operand_select_valid[0]`` (``doc/pin_order.csv``). No other pin, macro or
strap moves.

Starting utilization is measured by ``make utilization``
(``scripts/starting_utilization.py``) on the flow's flat synthesized netlist.
It is the standard cells' area plus the SRAMs' outline area (12 x 8.36 x 28 um,
2,809.0 um2), both from the LEFs, over the core area of 24,320.2 um2. On the
synthesis of the frozen base RTL (commit a9fdea3) it reads 7,920.0 um2 of
cells, so 10,729.0 um2 and 44.1%. The limit of 48% is 11,673.7 um2, which
leaves 944.7 um2 for the final revision's additions. The estimate below is held
to about 800 um2, to keep 15% of that in reserve.

.. table:: Cells added, estimate from the base's flat netlist

   ========================================================  =====  ===========  ==========
   Group                                                     Flops  Other cells  Area (um2)
   ========================================================  =====  ===========  ==========
   parity slices, with their share of line buffers           256    2,526        374
   parity clock gates                                        0      32           8
   parity generators and inject (4 ports x 8 bytes)          0      256          41
   written bits, set terms, lookups                          32     504          64
   read valid flags and read index                           24     20           10
   operand byte checks and check registers                   56     260          58
   capture parity, qualified flags and targets               56     8            17
   capture byte checks and check registers                   56     260          58
   error report unit, ``machine_check``, reset synchronizer  58     185          42
   ring node logs, inject mask, mode word, synchronizers     78     170          42
   fanout buffers of the rows after the first (9%)           0      409          30
   total                                                     616    about 4,600  about 745
   ========================================================  =====  ===========  ==========

The parity slices are measured in the base's flat netlist, where a data slice
holds 32 storage flops, 32 output buffers, 84 write select cells and four
operand and four capture read trees of 21 cells each, 44.4 um2 in all. An
eighth of the common buffering of the write select and target lines
(154.7 um2) is added for the parity columns. The other rows count the
structures above in the cells that the flow's synthesis uses, at their LEF
areas (DFFHQNx1 0.292 um2, XOR2x2 0.160 um2, AO22x1 0.131 um2, two-input gates
0.087 um2), and add fanout buffers at the base's share of 9% of cell area.

The estimate adds about 745 um2 and 5,200 cells (8.8% of the base's 59,439),
so the final revision starts at about 47.2% (11,473 um2), 200 um2 under the
limit. The estimate can grow by about 27% before it reaches the limit. Reading
the parity through a registered index with a 32-to-1 multiplexer for each port
in each parity slice, and registering the 64 data and 8 parity bits of each
read for its check under four clock gates, would add about 200 um2 more (about
945 um2 in all, just over the limit). The parity slices therefore use the
data slices' one-hot lines, and the check registers hold byte results. Their
cost on the operand output path is given under Timing.

The added flops join the chains, so the seven core chains grow from 1,009 flops
each (run 16) to about 1,087, chain 7 grows from 280 to about 350, and a full
shift takes about 11 us. ``clk`` then drives about 7,650 flops and 81 clock
gates, the base's 49 and the 32 parity gates. With the base's ratio of placed
to synthesized cell area (9,305 um2 in run 16 against 7,922 um2) and run 08's
taps and SRAMs (115 and 2,809 um2), the final revision would place at about 54%
of the core. The added cells start in LVT, and repair moves to SLVT only what
timing needs. These figures are estimates until the first synthesis of the
final revision.
