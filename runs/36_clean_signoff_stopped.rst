Run 36: make signoff of commit c2815cb, stopped in its detailed route
=====================================================================

Runs 31, 32 and 37 took the ECO stage of later commits on run 26's routed
database, so no whole ``make signoff`` had yet run with them. Run 36 was
``make signoff NUM_CORES=8`` from a clean checkout of commit c2815cb (the ECO
stage of commit 022557e), started at 18:38.

Every stage that it finished repeated run 26 (commit 474bfc9, the same flow
up to the ECO stage) exactly:

.. code-block:: text

   5_1_grt (both):  worst slack min 6.0, tns max -2939.9
   5_1_grt (both):  [INFO GRT-0018] Total wirelength: 1005582 um
   5_2_route (both):  [INFO DRT-0199]   Number of violations = 33284.
   5_2_route (both):  [INFO DRT-0199]   Number of violations = 7920.

The tree stage ended at 18:57 and global routing at 20:13, 76 minutes
against run 26's 53, since the probes and the final revision's run 38 shared
the cores. At 20:39 run 37's sign-off run with ``--record`` started beside the
detailed route; by 20:45 free memory had fallen to 4 GB, and a watchdog
stopped the side jobs (that run and run 38's global routing) to keep the
route.
Run 36 was stopped at 21:36 in the route's third pass, to free the machine for
run 37's sign-off and record, which could not run beside it. It gives no
sign-off figures. Its stages up to the route's second pass show that the flow
rebuilds run 26's database from committed files, from which runs 32 and 37
come.
