Placement
=========

The trial netlist was placed on the planned floorplan: a die of 2251.2 by 1406.2 um (aspect 1.601) at 54.04% utilization, the four frame buffers upright in the south-west as two facing pairs with 80 um channels, the segment tables as a facing pair in the south-east, and the log macro in the north-east corner with its pins facing south.
The target after placement was a setup WNS no worse than -0.42 ns (5% of the period) at the slow corner in every mode.

place-0
-------

The first runs repaired timing once after global placement, and func mode ended at -1.249 ns (TNS -5.556 ns).
Reading the repair log showed long chains of ``rebuffer`` cells that ``repair_timing`` had strung on side paths and then failed on.

Fix: ``flow/place.tcl`` now repairs, removes each repair buffer that another repair buffer drives, and repairs again with only unbuffering, sizing and pin swaps.
Global placement keeps none of its own resizing (``-keep_resize_below_overflow 0``).

place-1
-------

The clean-clone run of commit 3fdbb76 (``make ci``) gives, in ``build/flow/logs/place.log``::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.075 |     -166.4 |     -627.5 |    489 | u_poly_engine.increment1\[31\]$_DFFE_PN0P_/D
    final |      10 |     284 |      750 |      0 |    83 |    +0.4% |   -0.370 |      -56.6 |       -6.0 |     70 | u_poly_engine.increment1\[31\]$_DFFE_PN0P_/D
    [INFO RSZ-0026] Removed 652 buffers.
    final |       7 |      30 |      750 |      0 |    56 |    +0.0% |   -0.222 |      -53.6 |       -1.0 |      9 | u_poly_engine.increment1\[31\]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - mode, slow corner
     - place-0
     - place-1
   * - func setup WNS / TNS
     - -1.249 / -5.556 ns
     - -0.248 / -1.277 ns
   * - capture setup WNS / TNS
     - -1.249 / -5.556 ns
     - -0.248 / -1.277 ns
   * - shift setup WNS
     - +15.236 ns
     - +14.913 ns
   * - hold WNS (ideal clocks)
     - -0.637 ns
     - -0.640 ns

All modes meet the placement target.
The 11 failing endpoints lie in two places: the polynomial engine's ``increment1``, ``b1_next`` and ``b2_next``, which hang off the ``loaded`` control, and the sample window's ``enough`` test, ``offset`` and ``word_ready``, which hang off the increments.
Both are to be pipelined in the RTL before the clock tree.
The hold misses are all SRAM inputs (for example the log macro's data), which the plan covers with delay cells after the tree.

The grid departs from the plan in one point.
pdngen refuses Metal5 straps over the rows because Metal5 runs parallel to the Metal1 rails (PDN-0179), so the rails join TopMetal1 straps (2.2 um wide at a 60 um pitch, at least three per net over each frame buffer) directly, and Metal5 straps run only over the segment tables and the log.

Not run: clock tree, hold repair, routing and any extracted timing.
The IR drop has not been measured.
