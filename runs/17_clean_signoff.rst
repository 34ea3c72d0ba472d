Run 17: whole ``make signoff`` from a clean checkout
====================================================

``make signoff NUM_CORES=14`` in a fresh clone of commit da6d8c8 (the flow
of a2bf87b: threshold-voltage ECO, no second route), with an empty work
folder. It ran from synthesis to the end of the recipe in 5 h 47 min
(07:32 to 13:19) and ended with make's exit status 2, since sign-off is open
and the operand margin fails.

.. table:: Run 17's stages at 14 threads

   ===============  ==========  ================================================
   Stage            Minutes     Result
   ===============  ==========  ================================================
   synthesis        4           59,439 standard cells and 12 SRAMs
   global place     11
   tree             12
   global routing   44          no overflow
   detailed route   219         0 violations; peak 35 GB
   ECO              5           2,180 setup swaps, SLVT 29.9%
   final, views     14          GDS, LEF, Liberty at slow and fast
   sign-off         about 28    ``SIGNOFF OPEN``
   ===============  ==========  ================================================

.. code-block:: text

   [INFO DRT-0267] cpu time = 39:42:58, elapsed time = 03:33:32, memory = 27778.42 (MB), peak = 35263.79 (MB)
   eco_vt: 2180 setup swaps; SLVT 19123 of 64007 standard cells (29.9%)
   SIGNOFF OPEN history_unit-base (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS four-state
   PASS scan shift
   FAIL    operand read margin -78.2 ps (registers.slice[31].bit_slice.word[9].value$_DFF_P_/QN to operand_data[31]), limit +40.0 ps

Every sign-off figure equals run 16's to the digit (setup -226.0 ps at SS
with 581 failing endpoints and TNS -17.75 ns, output setup -78.2 ps, hold
-14.3/-17.7/-21.1 ps, slew 275/137/114 pins, one capacitance pin, routing,
DRC, LVS, IR and clocks passing), and the ECO's swap count is the same: the
flow repeats from a clean checkout, and run 16's figures stand for it. The
record check passed against run 16's ``runs/signoff.csv``. The excerpts in
``doc/signoff/`` and ``doc/layout.png`` are from this run.
