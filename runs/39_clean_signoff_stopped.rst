Run 39: make signoff of commit b769a8a, stopped in its detailed route
=====================================================================

The working folders of the earlier runs were gone, so both revisions had to be
built again from committed files. Two fresh clones of commit b769a8a started
at 00:56, each with an empty ``HOME``:

- the base: ``make signoff NUM_CORES=8``;
- the final revision: ``make grt VARIANT=final NUM_CORES=6``, at nice 19,
  so that it took no core from the base.

Every stage that they finished repeated the earlier builds exactly:

.. code-block:: text

   base,  5_1_grt:  worst slack max -26.9, min 6.0, tns max -2939.9   (runs 26 and 36)
   base,  5_1_grt:  [INFO GRT-0018] Total wirelength: 1005582 um      (runs 26 and 36)
   final, 4_1_cts:  final | ... | -17.099 | ... | 4 | registers.register_gate\[18\].gate.integrated_gate/ENA   (run 38)
   final, 5_1_grt:  worst slack max -41.4, min 2.2, tns max -513.1    (run 38)
   final, 5_1_grt:  [INFO GRT-0018] Total wirelength: 1057434 um      (run 38)

The final revision's flow to global routing took 47 minutes at a peak of
3.9 GB. The base's tree stage ended at 01:12 and its global routing at 02:03
(51 minutes).

Cause found in the global-routing stage
---------------------------------------

The stage's log shows where its setup goes. The repair over the global routes
ended at -12.9 ps by its own count, with register gate 2's enable worst; the
hold repair then added 100 buffers, the legaliser moved cells by up to
32.2 um, and the changed nets were routed again, after which the stage read
-26.9 ps:

.. code-block:: text

   final |  2 | 1960 | 193 | 6 | 129 | +0.4% | -12.854 | -99.3 | -27.0 | 248 | registers.register_gate\[2\].gate.integrated_gate/ENA
   [INFO RSZ-0032] Inserted 100 hold buffers.
   max displacement           32.2 u
   grt repair: after repair (global-routing estimates)
   worst slack max -26.9

The final revision's stage shows the same: -27.7 ps at the end of the repair,
-41.4 ps after it. Nothing in the flow repairs setup again before the detailed
route, which then starts from these losses. Run 40 tried further passes of the
repair on this database.

Where the final revision's setup goes at global routing
-------------------------------------------------------

A timing session on the final revision's ``5_1_grt.odb`` (slow corner,
global-routing estimates, the functional constraints read after the
estimate) found every endpoint under -18 ps to be a ``registers.operand_line``
flop fed from ``operand_select``. The worst, -46.5 ps, runs through the
read-select decode to a BUFx10 that drives the input gates of six read-line flops over a
wire of 61.1 ps (185 ps of slew at the far pin). The base has the same
paths; what differs is the capture clock. A session on both tree databases
(placement estimates) read the clock pins' mean arrivals:

.. table:: Clock arrivals at SS after the tree stage (run 39, placement estimates)

   ===========================  ==========  ==========
   Registers                    Base (ps)   Final (ps)
   ===========================  ==========  ==========
   all registers                363.3       363.5
   ``registers.operand_line``   366.2       350.9
   ``crossbar.held_data``       368.4       354.1
   register-file storage        385.5       404.1
   ===========================  ==========  ==========

The input budgets count from the mean arrival, so the final revision's read
lines capture 12.6 ps ahead of it where the base's capture 2.9 ps after it.
The path to a read-line flop has the same tree levels in both; each ungated
level is about 3 ps faster in the final revision, whose trunk carries less
load, while the gated storage clocks come 18.6 ps later. The mean stays where
it was, and the inputs that end on ungated registers lose about 15 ps. This
was read, not yet acted on.

The base's detailed route started at 02:05 and was stopped at 02:50, in its
first pass, to free the machine for run 40's route, which could not run beside
it. Run 39 therefore gives no routed figure.
