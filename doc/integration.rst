Integration notes
=================

``drfe`` is one flat hard block in IHP SG13G2, about 2.2 x 1.4 mm with the long side west to east, holding its seven SRAM macros.
The RTL is frozen, and the die is 2,251.20 x 1,406.16 um (3.166 mm\ :sup:`2`).
The chip carries four copies, one per band and polarization.
Ports, registers and behavior are specified in the `interface specification <interface.rst>`__, and the design and its budgets in the `specification <specification.rst>`__.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed database of the last build, with a manifest that names the stage and command behind each file.
Whether that build is signed off is stated in the README.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - content
     - source
   * - GDS
     - ``drfe.gds``, the full layout with the SRAM macros merged
     - copy of the flow's ``6_final.gds``
   * - LEF
     - ``drfe.lef``, the abstract: outline, signal pins on Metal3 and Metal4, TopMetal1 supply pins, and obstructions over Metal1 to TopMetal1
     - ``write_abstract_lef``
   * - Liberty
     - ``drfe_MODE_CORNER.lib``, one timing model per mode (func, shift, capture) and corner (slow 1.08 V 125 C, fast 1.32 V -40 C), each written in a session with only its corner loaded
     - ``write_timing_model``
   * - netlist
     - ``drfe.v``, the routed netlist
     - copy of the flow's ``6_final.v``
   * - SDC
     - ``MODE.sdc``, one per mode, with a written reason for each exception
     - copy of ``constraints/``
   * - scan chains
     - ``scan_chains.txt``, one register a line in shift order: chain, clock, instance
     - copy of the chain description that the finishing stage traces

The timing models are written from each mode's constraints less ``set_driving_cell``, since ``write_timing_model`` would otherwise count the clock port's driver into every arc.
They carry no port delay, port load or derate of the block's constraints, so the chip's own margins apply on top.
The abstract blocks Metal1 to TopMetal1 over the whole block, so the chip routes over it on TopMetal2 only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source on the chip
     - requirement
   * - ``clk_dsp``
     - 120 MHz
     - station-reference PLL
     - common to all copies
   * - ``clk_cfg``
     - 60 MHz
     - the same PLL output, divided by two
     - rising edges aligned with clk_dsp at each copy's ports
   * - ``clk_adc``
     - 120 MHz, within 1e-4
     - the copy's digitizer receiver
     - asynchronous to all others
   * - ``scan_clk``
     - 25 MHz
     - tester
     - shift, and capture of the clk_cfg registers

Insertion inside the block is at most 2.7 ns on clk_dsp and clk_adc at the slow corner, in all modes, and it is measured on each build.
The block's constraints assume clk_cfg and clk_dsp aligned at its ports.
Its hold repair covers up to 0.3 ns between their mean arrivals inside the block, and an offset between the two ports would add to that, so the chip's trees must deliver the two clocks to each copy without one.

Resets
------

The resets are active low, asserted asynchronously and released synchronously inside the block, so the chip needs no synchronizer for them.

* At power-up, hold ``adc_rst_n``, ``dsp_rst_n`` and ``cfg_rst_n`` low for at least 16 clk_cfg cycles (267 ns) with all three clocks running.
  They may be released in any order.
* The first AXI4-Lite access may be presented in the first clk_cfg cycle after the release.
  The slave holds its ready outputs low until clk_dsp is out of reset.
* Each reset may also be used alone, with the same minimum length, for example ``adc_rst_n`` when a digitizer link restarts.
  What each one does is given in the interface specification (Resets).
* In test mode each reset port drives its domain's registers directly, so the resets are held high during shift and capture.

Test mode
---------

Each copy has its own ``scan_in[15:0]`` and ``scan_out[15:0]``, and ``scan_clk``, ``scan_en`` and ``test_mode`` can be common to all four.
The tester holds ``scan_clk`` low from 4 cycles of the slower fast clock before to 4 cycles after each change of ``test_mode`` or ``scan_en``.
clk_dsp and clk_adc run at speed from the tester for the capture.

1. With ``scan_clk`` low, set ``test_mode`` and ``scan_en`` high.
2. Shift the chains on ``scan_clk``.
3. With ``scan_clk`` low, lower ``scan_en``.
   Each fast clock's controller then gives exactly two full pulses of its own clock (launch and capture), starting 4 to 6 of its cycles after it sees ``scan_en`` fall, and no other pulse.
4. Allow at least 16 cycles of the slower fast clock for both pulse pairs, which covers the controller's synchronizer, the start within 6 cycles and the two pulses.
   Then pulse ``scan_clk`` once to capture the clk_cfg registers.
5. With ``scan_clk`` low, raise ``scan_en`` and shift the results out while the next pattern shifts in.

The fast clocks may run throughout, because the controller's gate passes only the pulse pair in test mode.
When ``test_mode`` rises, a few pulses of each running fast clock still pass until the controller has synchronized it and closed its gate.
The gating bench counted one at each idle gate when ``test_mode`` rose alone, and two (clk_dsp) and three (clk_adc) when it rose with ``scan_en`` as in step 1.
They come before the first shift, which overwrites every register they clock.

Scan chains
-----------

There are 16 chains, from ``scan_in[n]`` to ``scan_out[n]``.
In shift all registers are clocked by ``scan_clk``, including those behind clock gates.
The chain description (ports, length and register order of each chain) is written by the flow's scan stage and handed over with the views.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
   * - west, upper half
     - ``clk_adc``, ``adc_rst_n``, ``adc_valid``, ``adc_data[31:0]``
     - 35
   * - east, middle
     - ``out_valid``, ``out_data[31:0]``
     - 33
   * - north, 500 to 1,300 um
     - test, then station time (``sta_pps``, ``sta_time[47:0]``, ``dsp_rst_n``, ``clk_dsp``), then ``clk_cfg``, ``cfg_rst_n`` and ``s_axi_*``
     - 194

North pins are on Metal4, and west and east pins on Metal3.
The LEF gives the pin positions.
Each input expects a driver as strong as ``sg13g2_buf_4`` and each output can drive 20 fF.
The port budgets (external input and output delays per interface) are in the specification and in the SDC.

Power
-----

* The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps running north to south over the whole block.
  The macros' ``VDDARRAY`` is joined to ``VDD`` inside, so the block has one supply.
* The block uses no TopMetal2, so the chip grid can cross it on TopMetal2.
  Where two TopMetal2 lines, one of them wider than 5 um, run side by side for over 50 um, they need 5 um between them (the kit's TM2.bR).
* Static IR drop inside the block is at most 3% of the supply on each rail, measured from its TopMetal1 pins.
  The chip grid's drop up to those pins adds to it, so the chip's share must leave room for the block's 3%.
* Idle power of the standard cells (clocks running, no pass armed) is at most 15% of full load.
  The full-load figure comes from the workload activity at sign-off and is not yet available.

Four copies
-----------

* Each copy has its own ``clk_adc``, ``adc_rst_n``, digitizer port, output port, AXI4-Lite slave (12-bit byte address) and 16 scan chains.
  The chip decodes which copy an AXI4-Lite access goes to.
* ``clk_dsp``, ``clk_cfg``, ``sta_time``, ``sta_pps`` and their resets can be common, with one tree per clock to all four copies.
  The station time must reach each copy within its input budget of 4.2 ns.
* The floorplan puts the digitizer port west and the samples east.
  A mirrored copy has them on the other sides, and its timing views are unchanged.
* Four copies take 4 x 3.166 = 12.7 mm\ :sup:`2`.
