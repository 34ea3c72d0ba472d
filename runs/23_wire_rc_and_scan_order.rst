Run 23: wire RC fitted to the extraction, and the scan order by location (global routing)
=========================================================================================

Correlation
-----------

``scripts/write_net_rc.tcl`` on run 19's final database wrote each net's wire
capacitance as the flow estimates it over placement, the extracted figure from
the final SPEF, and the routed length on every layer. ``scripts/correlate_rc.py``
fitted each layer's resistance and capacitance per um to the extraction by
least squares over the 37,407 signal nets with wire (run 19):

.. code-block:: text

   layer   res kohm/um   cap fF/um   signal length um   share
   M2      2.9713e-02    1.9500e-01           90942   11.6%
   M3      3.1280e-02    1.6733e-01          223597   28.6%
   M4      1.8035e-02    2.0757e-01          147364   18.9%
   M5      1.8981e-02    1.9824e-01          161246   20.6%
   M6      1.1872e-02    1.7683e-01           81566   10.4%
   M7      1.2492e-02    2.0881e-01           76339    9.8%
   signal cap, flow estimate against extraction: mean ratio 0.930, median 0.886, 10th-90th 0.749-1.169, correlation 0.982
   signal cap, fitted layers against extraction: mean ratio 1.029, median 0.980, 10th-90th 0.876-1.240, correlation 0.992
   signal res, flow estimate against extraction: the estimate gives no resistance per net
   clock cap, flow estimate against extraction: mean ratio 0.951, median 0.927, 10th-90th 0.782-1.152, correlation 0.950

Against the platform's figures the fit is close on resistance but for M2
(29.7 against 46.2 ohm per um) and higher on capacitance, most of all on M5
(0.198 against 0.172 fF per um) and M7 (0.209 against 0.147). Placement's
estimate is 11% under the extracted wire capacitance at the median. The
comparison over the global routes was not made: the final database keeps no
global routes to estimate from.

Trial
-----

Commit 7e9a55d set the fitted figures as the flow's ``LAYER_PARASITICS_FILE``
(a generated ``flow/wire_rc.tcl``), on top of the scan order by location of
commit 167fbaf. Run 23 took that flow from a fresh clone to global routing at
5 threads.

.. table:: Run 19 against run 23 (and run 20, the final revision with the new scan order only)

   ==========================================  ===============  ===============  ===============
   Figure                                      Run 19           Run 23           Run 20 (final)
   ==========================================  ===============  ===============  ===============
   setup after placement's repair              +5.6 ps          +6.3 ps          -22.7 ps
   mean register clock arrival after the tree  362.9 ps         399.3 ps         406.3 ps
   setup, hold after the tree's repair         +0.1, +10.0 ps   -12.2, +10.0 ps
   global routing, extra iterations            16:56, 70        13:23, 47        3:40, 11
   wire length (global routes)                 1,003,837 um     1,004,813 um     1,144,072 um
   before the repair: setup                    -205.4 ps        -487.9 ps        -160.8 ps
   before the repair: hold                     -32.7 ps         -143.9 ps        -24.8 ps
   before the repair: TNS                      -29.9 ns         -83.4 ns         -68.6 ns
   worst slew before the repair                797 ps           1,340 ps         530 ps
   ==========================================  ===============  ===============  ===============

Over the global routes the fitted figures made every estimate far worse, and
the 144 ps of hold is not explained by 15% to 42% more capacitance on the upper
layers; run 20, with the new scan order and the platform's figures, read
-24.8 ps. The fitted figures were therefore taken out of the flow again (the
platform's ``setRC.tcl`` is named as ``LAYER_PARASITICS_FILE``), and the scan
order by location stays. The cause of the hold figure is open, and so is the
correlation over the global routes, which needs a database written at the
global-routing stage.
