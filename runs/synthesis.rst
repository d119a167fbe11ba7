First synthesis and the choice of TAPS
======================================

The plan sets ``TAPS``, within 4 to 8, to come nearest 31,000 cells after the first synthesis.
The first flat ORFS synthesis at ``TAPS`` = 6 (``make synth``, RTL of commit 4e3df2d) reported::

    92451 2.17E+06 cells
    25646 1.86E+05   sg13g2_buf_1
     5708  2.8E+05   sg13g2_dfrbpq_1

Of the 92,451 cells, 44,508 were ABC's buffers, which the floorplan stage removes, so the design had about 47,900 logic cells.
The Farrow lanes were about 13,500 cells each against the plan's 6,000: each lane has six exact 20 by 10 bit Horner products of about 1,200 cells, since the library has no full-adder cell.
A tap costs about 1,100 cells over both lanes, so no value within 4 to 8 reaches 31,000, and 4 comes nearest.
We set ``TAPS`` = 4 in commit 3ee23c4, regenerated the vectors, and all twelve bench runs passed again.

At ``TAPS`` = 4 the ORFS synthesis of commit 3fdbb76 gives 86,723 cells, of which 41,615 are ABC buffers, so 45,101 logic cells (5,819 flip-flops, 75 clock gates, 18 ties).
The locked planned size is 62,000 cells, and the size check allows 1.5 times that.

From commit 1ed76a1 ABC maps with its area script less the buffering step (``flow/abc.script``), so the netlist no longer carries the buffers that the floorplan removed.
With the two-stage branch sums and the registered counter clear (RTL of commit cbdfecc), the synthesis of the clean-clone run at commit 9edc3ce gives 46,801 cells, 69 of them buffers, so 46,732 logic cells, and 704,475 um\ :sup:`2` at the floorplan (55.09% of the fixed core).
The sign-off's size figure counts every synthesized cell, and 46,801 is half of the 93,000 it allows.
The per-unit figures below are of commit 3ee23c4 and were not taken again.

Cells per unit
--------------

The per-unit figures come from a hierarchical Yosys run (``read_slang --best-effort-hierarchy``, ``synth``, ``dfflibmap`` and ``abc`` on the typical library, no buffering), since the ORFS synthesis is flat.
They add up to 46,297 cells, close to the flat count.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``drfe_farrow_lane`` (lane 0 and lane 1)
     - 12,342 and 12,354
     - 6,000 each
   * - ``drfe_rotator``
     - 4,683
     - 3,500 with the NCO
   * - ``drfe_nco``
     - 1,307
     -
   * - ``drfe_poly_engine``
     - 3,475
     - 4,000
   * - ``drfe_timetag``
     - 2,378
     - 2,500
   * - ``drfe_frame_buffer``
     - 1,976
     - 1,500
   * - ``drfe_registers``
     - 1,916
     - 1,700
   * - ``drfe_frame_aligner``
     - 1,772
     - 1,500
   * - ``drfe_loop_filter``
     - 1,474
     - 1,500 with the phase detector
   * - ``drfe_sample_window``
     - 1,311
     - 1,500
   * - ``drfe_event_log``
     - 331
     - 400
   * - ``drfe_axi_slave``
     - 315
     - 800
   * - ``drfe_phase_detector``
     - 175
     -
   * - synchronizers, reset synchronizers, clock roots and wrappers
     - about 190
     - 300

The lanes and the rotator are over the plan because their products are exact to the widths that the interface specifies.
Narrower Horner terms would cut the lanes by about half but change the arithmetic that the model and bench check, so we have left that for a review of the specification.
