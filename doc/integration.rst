Integration notes
=================

The history unit is one hard macro per core, placed beside the execution
pipes with its east edge facing them. This note lists what the chip and the
neighbouring blocks must provide. Ports, budgets and core rules are in the
interface specification.

Placement and supply
--------------------

The block's origin must sit on the chip's bump grid so that a VDD bump column
lies over the west SRAM strip (x = 2 to 29 um), at x = 5 um from the block's
west edge, and a VSS column at x = 30 um. Each rail's bumps are 50 um apart,
and the two rails' columns are interleaved 25 um apart. The VDD bumps lie at
y = 12.5 um plus multiples of 50 um from the block's south edge, and the VSS
bumps at y = 37.5 um plus multiples of 50 um. About 70% of the block's current
is drawn in the SRAM strip, and the static drop limit of 3% per rail was
budgeted with those bumps in place. The chip must also keep the block's M8 and
M9 straps (1.6 um every 5.2 um, 31% of each layer per rail) joined to its
own distribution, and must not route signals over the block on M8 or M9.

The IR analysis assumes a bump pad of at least 12 um square, joined to every
M9 strap of its rail that runs under it. The pads of the west VDD column reach
1 um past the block's west edge. ``scripts/bump_sites.py`` gives the feed
points that the analysis uses. The bump, the pad and the chip's own grid are
outside the analysis, so their drop must be budgeted on top of the block's. The
block draws about 110 mA at TT (76.6 mW on the workload in run 19, with each
SRAM at its Liberty power), about 9 mA a VDD bump on average, and its worst
drop was 2.04% (VDD) and 1.94% (VSS) of 0.7 V on run 19's routed database with
the grid of 1.6 um straps every 5.2 um (signoff ir).

Signals are routed on M2 to M7 inside the block. The chip may route over the
block only on M8 and M9 and only with supply.

Clocks and resets
-----------------

.. table:: Clock and reset requirements

   ==============  ==========================================================================
   Signal          Requirement
   ==============  ==========================================================================
   ``clk``         1,176 ps, running whenever ``rst_n`` is low or is released
   ``ring_clk``    10 ns, asynchronous to ``clk``, running whenever the core domain leaves
                   reset, because ``dispatch_ready`` waits for the mode word from the ring node.
                   It may stop once the mode word has arrived, and the core keeps working
                   with that word.
   ``rst_n``       asserted asynchronously, held for at least three ``clk`` cycles
   ``ring_rst_n``  asserted asynchronously, held for at least two ``ring_clk`` cycles
   ==============  ==========================================================================

In the final revision the error report and ``machine_check`` take only the
ring reset, and the register checks only the core reset. The chip must
therefore apply both resets at power-up and after every scan test, with both
clocks running and ``rst_n`` still low when ``ring_rst_n`` rises. The chip's error
controller must ignore ``machine_check`` from ``scan_mode`` high until both
resets have been applied. A core reset alone leaves ``machine_check`` and the
error log as they are, so a machine check can be answered with a core reset
without losing its cause. ``machine_check`` is a level from a register beside
its pin on the north edge, within the 590 ps output budget, and it falls once
software has taken the errors from the ring's error log (interface
specification, Final revision).

Port budgets count from the mean clock arrival at the block's port registers,
so the chip's clock tree must deliver ``clk`` to the block's clock pin with the
insertion delay that the block's timing views state. The views are written one
corner a session and without a driving cell on the ports, so the chip's own
drivers and clock slew must be applied at the top.

Core side
---------

The core keeps the rules of the interface specification. Two of them move
work to the core's side of the writeback interface. The core kills the
writebacks of slots that a redirect undoes from the cycle after the redirect,
with its own age comparison inside the 590 ps that the writeback inputs leave
outside the block. After a fault, the core stops every writeback from the
cycle after the one in which ``flush_request_valid`` is high.

Scan
----

The eight chains run from ``scan_in[k]`` to ``scan_out[k]`` on the south edge.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. ``scan_mode``
must be high through shift and capture, since it takes the logic's resets
straight from the reset pins, and ``scan_enable`` opens every clock gate. The
ASAP7 scan flops have an inverting output, so the data of a chain with an odd
number of flops comes out inverted.

Pin order
---------

The pins are placed by ``flow/pins.tcl`` from the port list. On the east edge
each data bit has its eight pins together, ``writeback_result`` of ports 0 to
3 and then ``operand_data`` of ports 0 to 3, with bit 0 at the south, and the
writeback control pins at the middle. The north edge carries dispatch over
the western half, then retire, flush and flush request, and the operand
selects at the eastern end. The south edge carries scan, resets, clocks and
the ring.

The exact order is ``doc/pin_order.csv``, which ``scripts/pin_order.py``
writes from the placed pins and which the neighbouring blocks must agree to.
It has one line per pin with its edge, its order along that edge (from south
to north on the east and west edges, from west to east on the north and
south edges, counting from 0), its layer, and the centre and size of its
shape in um from the block's origin. The east edge has 576 pins on M4, the
north edge 373 and the south edge 40 on M5, and the west edge has none. Both
revisions have exactly these pins, ``machine_check`` among them, and
``make pin_order`` compares every revision's placed pins with the file. The
block's LEF, which ``make views`` writes, carries the same shapes.
