Run 30: an ECO with a new route of the changed nets on run 28's database
=========================================================================

Run 28 left the base with two open sign-off classes that the threshold-voltage
swaps of the ECO stage cannot reach, since they change no wire:

- slew: 40 pins over 320 ps at SS. All of them are loads of one net,
  ``net22421``: a BUFx10 that placement's repair added (``place22422``) into
  117 select inputs in a 10 x 21 um box at the north edge. The driver's own
  slew is 103 ps; the routed branches take it to 347 ps at the far loads.
- setup: 37 endpoints under 0 over the flow's extraction (-14.2 ps; signoff
  -16.8 ps). The worst path is the write-select decode into register gate 2's
  enable: a NOR2x1 into eight loads at 130 ps of slew, then a buffer pair with
  42 ps of wire between them. The others are the write-data buffer chains into
  ``registers.slice[*].bit_slice.word[5]`` and the ``crossbar.held_data``
  registers, behind 50 to 78 ps of wire on single long nets.

Attempt
-------

A third ECO session, after the swaps, repaired slew and capacitance (10%
margins), setup (5 ps margin, the operand outputs held 40 ps short of their
budget) and hold (5 ps margin) over the extracted parasitics of run 28's
routed wires. Registers, clock gates and clock buffers were held
(``setDoNotTouch``), so no clock net changed. Cells that kept their footprint
and place were locked while the legaliser placed the new and resized ones.
Only the nets whose pins changed lost their wires and were routed again, with
the global router opened for incremental routing before the first edit. The
script was run on a copy of run 28's flow folder at 8 threads. It is not in
the flow; it was kept outside the repository as tried.

.. code-block:: text

   eco_route: before repair (extracted parasitics)
   worst slack max -14.2
   worst slack min 2.0
   tns max -138.1
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO RSZ-0094] Found 129 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 103 buffers.
   [INFO RSZ-0051] Resized 128 instances: 100 up, 2 up match, 0 down, 26 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco_route: after repair (extracted parasitics; placement estimates on the changed nets)
   worst slack max -11.6
   worst slack min 5.0
   tns max -18.6
   eco_route: 109 cells added, 78 resized; 404 nets changed lose their wires and are routed again (0 of them clock nets)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:47:40, elapsed time = 01:08:01, memory = 29778.41 (MB), peak = 34375.77 (MB)
   [INFO ANT-0002] Found 0 net violations.
   eco_route: after the new route (extracted parasitics)
   worst slack max -33.5
   worst slack min 4.0
   tns max -977.2

An earlier pass of the same script, which did not hold the clock network and
repaired hold at the flow's 10 ps margin, changed 737 nets (111 hold buffers);
with the flavour swaps not counted as changes and hold at 5 ps, 298. Holding
the registers and clock cells raised the count to 404.

Result
------

The new route removed the slew misses: the flow's extraction after it reports
no pin over the limit. Setup got worse, though: from -14.2 to -33.5 ps, and
TNS from -0.14 to -0.98 ns. The repair had judged the 404 changed nets by
placement estimates, and the routed wires of the new buffers on the long
select and write-data nets are slower than those estimates. The detailed
route of 404 nets also took 68 minutes and 34.4 GB, half as long as the
routing stage's whole route. The result was not signed off, and the flow
keeps the swap-only ECO stage: slew and setup stay open in
``signoff/pending`` at run 28's figures.

A second idea was tried in the swap session before this one: useful skew on
the early leaves of the ungated tree, by moving the leaf buffers of failing
crossbar registers (330 ps against a mean of 349 ps, with 58 ps or more of
hold) one flavour slower. None qualified. The database holds only the LVT
and SLVT flavours (``ASAP7_USE_VT``), and the leaves are LVT already, so
there is no slower flavour to swap to. A smaller leaf buffer would change the
footprint, and so the leaf's wire.

A useful ECO for the slew class is therefore the buffering of
``net22421`` alone, with setup left to the swaps: 2 nets changed instead of
404. It has not been run.
