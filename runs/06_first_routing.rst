Run 06: first routing attempt
=============================

RTL of commit a9fdea3, the run 04 placement and tree (``build/flow3``), then
``make final`` at 7 threads. This is the first run taken past the tree, to
find what routing needs before the full sign-off.

Tree
----

The tree's setup repair ended at -13.5 ps (43 endpoints, the operand select
registers behind ``operand_select_valid``), and the hold repair inserted 7,774
buffers by its log, 9,346 counted in the database. The first legalisation
failed on one hold buffer (DPL-0036) and the wider retry in ``flow/cts.tcl``
placed it.

``scripts/check_targets.tcl`` on the tree database, SS, ``func``:

.. code-block:: text

   pass    SLVT share 24.1% (17,054 of 70,852 standard cells), at most 32%
   figure  core utilization 52.4%
   FAIL    operand read margin +24.4 ps, from registers.slice[52].bit_slice.word[0].value
           to operand_data[52], at least +40 ps
   figure  insertion delay clk 410.8 min, 451.1 mean, 520.6 max ps
   figure  port register skew clk 109.2 ps, at most 66.6 ps from the mean
   figure  hold buffers 9,346 of 20,221 buffers

signoff's structure, crossings, equiv, rtl and gatesim checks passed on this
database (``--only`` runs, with the tree database standing in for the final
one).

Global routing
--------------

The stock repair after global routing added buffers that legalisation could
not place among the hold buffers (DPL-0036 on seven ``hold*`` instances), so
that repair is now skipped (``SKIP_INCREMENTAL_REPAIR``, commit 2d43483).
Global routing then needed ten extra iterations and ended with no overflow,
40% of the M2 to M7 resources used and 964 mm of wire.

Detailed routing
----------------

.. table:: Router violations by iteration

   =========  ==========  =======
   Iteration  Violations  Minutes
   =========  ==========  =======
   0          46,212      21
   1          14,959      29
   2          13,778      about 32
   =========  ==========  =======

The router converged slowly, at 25 GB of memory, and had not finished when
the work was stopped, so no routed database, GDS or sign-off of it exists.
The hold buffers (about a sixth of the cells, packed beside the register
file) and the scan wire are the first suspects. Run 05's chain order cut the
buffers by a third, and the next routing run starts from it.
