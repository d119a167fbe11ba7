Clock tree and global route
===========================

Runs cts-1 and grt-1 took place-1's database (commit 3fdbb76) through the clock tree, its repair and global routing with the scripts of commit 50f8ee9, on 8 threads.
Figures are at the slow corner with placement parasitics unless a line says otherwise.

Clock tree
----------

The tree builder alone gave clk_dsp a mean insertion of 4.6 to 4.8 ns.
Reading the tree showed two causes: it hung each idle gate at a leaf of the always-on tree, a detour of over 1,000 um, and it then padded every other branch with chains of up to 28 buffers to match.
``flow/cts.tcl`` now moves the idle gates back onto their scan muxes, adds strong buffers beside the root cells, shortens delay chains whose sinks arrive late (85 buffers removed), and gives clk_cfg four delay cells at its port to sit near clk_dsp's arrival.
Two other attempts made things worse and were dropped: buffers added before the tree (latest arrival 8.3 ns), and the 2,310-register clock gate split by region.

.. list-table::
   :header-rows: 1

   * - domain
     - mean insertion
     - latest
     - skew
     - target
   * - clk_dsp
     - 3.237 ns
     - 3.555 ns
     - 0.831 ns
     - 2.7 ns and 0.6 ns, both missed
   * - clk_adc
     - 2.335 ns
     - 2.426 ns
     - 0.212 ns
     - met
   * - clk_cfg
     - 3.127 ns
     - 3.390 ns
     - 0.302 ns
     - mean 0.110 ns from clk_dsp's, met

After the tree the SDC is read again with ``clock_tree_built`` set, and setup and hold are repaired with both corners loaded (452 hold buffers, 13 setup buffers).

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS / TNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - func
     - -0.563 / -24.127 ns
     - +0.057 ns
     - +0.038 ns
   * - capture
     - -0.563 / -18.261 ns
     - +0.057 ns
     - +0.038 ns
   * - shift
     - +14.485 / 0 ns
     - -0.979 ns
     - -0.654 ns

The worst setup path is still the polynomial engine's ``increment1``, which was -0.248 ns after placement.
Setup repair is capped (20 passes), since an uncapped run spent over 4 minutes on clock-gate enable checks (worst -0.776 ns at one gate's GATE pin).
Shift hold fails at the scan outputs: the clk_cfg registers get scan_clk at about 2.1 ns against a mean of 3.6 ns, and hold is repaired in func mode only.

Global route
------------

::

    Metal2          189615        119300           62.92%             1 / 11 / 7840
    Metal3          336996        219842           65.24%            33 /  1 / 16678
    Metal4          466981        151743           32.49%             2 / 16 / 20619
    Metal5          590013        148449           25.16%            10 /  2 / 4331
    Total          1583605        639334           40.37%            46 / 30 / 49468

Of the 49,468 overflow, 97% lies over the four frame-buffer macros (x 10 to 1070 um, y 11 to 697 um) and in their 80 um channels, while the layers as a whole are 40% used.
Antenna repair then ran 18 minutes in its first iteration without output and was stopped, so no ``5_grt.odb`` was written.
Detailed routing, fill, the final database and the GDS have not run.

Next
----

* Floorplan: wider channels between the upright frame buffers, soft blockages over the channel mouths, or lower placement density there.
* clk_dsp tree: a trunk built by script from the root cells to the regions, with the 2,310-register gate fed from the trunk.
* ``scan_en`` drives 5,875 pins unbuffered, because case analysis hides it from ``repair_design``. It needs a buffer tree at placement.
* A second hold repair reading ``shift.sdc``.
* Pipelining of the polynomial engine's ``increment1`` path.
