Run 37: endpoint registers and clock gates join the ECO swaps
=============================================================

Run 32 left the base with one open sign-off class, setup at SS: -12.8 ps on
31 endpoints, the worst at register gate 2's enable. The ECO's swap session
reported every cell on those paths as SLVT already, yet the gate itself was an
ICGx1 in LVT. Its clock pin had been excluded from the swaps with every other
cell on a clock net, and so had each register at the end of a failing path.

Cause
-----

A clock gate's enable setup and a register's data setup are part of the
path that they end, and both are smaller in SLVT. For the ICGx1 at SS, with
64 ps on the enable and 13 ps on the clock, the enable setup is 51.6 ps in LVT
against 39.5 ps in SLVT (the Liberty tables of both flavours; the commit
message of 46392f6 gives 43.9 ps, a misreading of the SLVT table). A probe session on run 32's final database
(slow and fast corners over the flow's extraction) swapped only the
endpoints of the 28 failing paths:

.. code-block:: text

   probe: as routed
   worst slack max -12.4
   probe: 26 endpoint cells to SLVT
   probe: after endpoint swaps
   worst slack max -7.6
   worst slack min 1.8
   tns max -36.0

The swap session also missed them for a second reason. It found a path's
cells by the names in the timing report, without their escapes, and the
database keeps bracketed register names escaped
(``registers.register_gate\[2\]...``), so no register or gate was ever found.
Commit 46392f6 finds each cell from the timing graph and lets the register or
clock gate that ends a path under the margin swap as well. A gate's swap also
brings its registers' clocks a few picoseconds earlier, which the later passes
see.

A pass that slowed the leaf buffers of the failing registers by one flavour
(useful skew) was tried in the same session. It changed nothing, since those
leaves are LVT and the flow loads no RVT cells, and it was left out.

Run 37
------

Run 32's slew-repaired database (``5_4_eco_slew.odb``, run 26's route with
the two nets that commit bab9341 routed again) was copied into a fresh clone
of commit 46392f6 with the sources dated before every result. The swap session
ran on it at 4 threads, then ``make views NUM_CORES=4`` and the sign-off recipe
of ``make signoff`` by hand.

.. code-block:: text

   eco_vt: setup pass 1: 192 paths under +5.0 ps, 499 cells to SLVT, worst -6.6 ps
   eco_vt: setup pass 2: 37 paths under +5.0 ps, 14 cells to SLVT, worst -6.6 ps
   eco_vt: setup pass 3: 30 paths under +5.0 ps, 0 cells to SLVT, worst -6.6 ps
   eco_vt: 513 setup swaps; SLVT 18228 of 66985 standard cells (27.2%)
   SIGNOFF OPEN history_unit-base (not signed off): 28 passed; open: slack

.. table:: Run 32 against run 37 (the same routed wires)

   ================================  ===================  ===================
   Figure                            Run 32               Run 37
   ================================  ===================  ===================
   setup at SS, TT, FF (func)        -12.8, +65.0, +99.1  -9.2, +66.9, +100.1
   failing endpoints, TNS at SS      31, -0.12 ns         17, -0.06 ns
   hold at SS, TT, FF (func)         +26.0, +13.4, +3.9   +16.6, +7.2, +1.6
   hold in shift at FF               +2.2 ps              +1.5 ps
   port-register skew (SS, TT, FF)   45.9, 52.0, 58.1     46.1, 52.1, 58.2
   operand outputs at SS             +21.8 ps             +23.1 ps
   operand read margin               +21.8 ps             +23.1 ps (limit 40)
   SLVT share                        26.9%                27.2%
   IR drop, VDD and VSS              1.89%, 1.94%         1.89%, 1.94%
   ================================  ===================  ===================

Register gate 2's enable came from -12.8 to -2.1 ps. The worst path is now
``writeback_target[16]`` to ``crossbar.held_data[199]`` (-9.2 ps), which
crosses the block from the writeback pins over three buffered wires of 52 to
59 ps each, with every cell on it SLVT. The next are the writes of
``writeback_write[3]`` into register 5 (-7.4 ps). The swapped registers
include ``operand_line`` flops at the ends of the select paths, whose faster
clock-to-output shortened the scan paths that they launch: hold in both modes
is now set by ``operand_line`` scan inputs, +1.6 ps at FF in ``func`` and
+1.5 ps in ``shift``, against +3.9 and +2.2 ps before. The four-state check,
the scan shift check through all eight chains, the starting utilization and
the SLVT share pass, the operand read margin still fails, and the targets'
bad-input test fails as it should.

What is left
------------

The remaining 17 endpoints are input paths that start at the mean clock
arrival, and the swaps have no cell left on them. Closing them needs either a
placement that keeps the writeback decode and the crossbar's held data closer
together or repair with new wires, and runs 30 and 33 showed the routed figures
of such repairs coming out worse than the swaps. Run 37 is the base's best
build. It was made from run 32's routed database, not in one ``make signoff``
from a clean checkout.
