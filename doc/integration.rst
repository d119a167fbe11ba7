Integration notes
=================

``drfe`` is one flat hard block in IHP SG13G2, about 2.2 x 1.4 mm with the long side west to east, holding its seven SRAM macros.
The RTL is frozen, and the die is 2,251.20 x 1,406.16 um (3.166 mm\ :sup:`2`).
The chip carries four copies, one per band and polarization.
Ports, registers and behavior are specified in the `interface specification <interface.rst>`__, and the design and its budgets in the `specification <specification.rst>`__.

Unless a figure names another source, it was measured on the routed database ``build/flow/6_final.odb`` of layout final-23 (run signoff-17 at commit 7330df4) by the command given with it.
The views are rebuilt from whichever database is current by ``make handoff``.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed database of the last build, with a manifest that names the command behind each file.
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
   * - database
     - ``drfe.odb`` and its DEF ``drfe.def``
     - copies of the flow's ``6_final.odb`` and ``6_final.def``
   * - LEF
     - ``drfe.lef``, the abstract: outline, signal pins on Metal3 and Metal4, the TopMetal1 supply straps as pins, and obstructions over Metal1 to TopMetal1 that leave each pin and its spacing free
     - ``scripts/handoff_abstract.py``
   * - Liberty
     - ``drfe_MODE_CORNER.lib``, one timing model per mode (func, shift, capture) and corner (slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C), each written in a session with only its corner loaded
     - ``write_timing_model``
   * - parasitics
     - ``drfe_slow.spef`` (maximum RC) and ``drfe_fast.spef`` (minimum RC)
     - ``extract_parasitics``, capacitance unit scaled
   * - netlist
     - ``drfe.v``, the routed netlist
     - copy of the flow's ``6_final.v``
   * - SDC
     - ``MODE.sdc``, one per mode, with a written reason for each exception
     - copy of ``constraints/``
   * - scan chains
     - ``scan_chains.txt``: the test protocol, each chain's ports, clock, edge and length, and its registers in shift order
     - ``scripts/handoff_scan.py``

The timing models are written from each mode's constraints less ``set_driving_cell`` and ``set_load``.
``write_timing_model`` would otherwise count the clock port's driver into every arc and the block's 20 fF output load into the clock-to-output tables on top of the chip's own load.
The models carry no port delay and no derate.
The block is signed off with a 5% derate on cells and nets (early 0.95, late 1.05), which each model states in its header and which the chip applies to the models' arcs.
Each header also gives the clocks' mean insertion delays at its corner.

The parasitics follow the sign-off's convention for IHP: one nominal extraction with ``IHP_rcx_patterns.rules`` and the technology LEF's via resistance, written with ``*C_UNIT 1.12 PF`` for the slow corner and ``*C_UNIT 0.88 PF`` for the fast one.
The typical models read the nominal file, which stays in ``build/handoff/run/``.

Two checks judge the views, and each fails on a damaged copy kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - target
     - what it compares
     - bad case
   * - ``handoff-timing-check``
     - every setup, hold, clock-to-output and insertion arc of every model with the flat timing of the same database, parasitics and corner, within 20 ps; the table is ``runs/handoff.rst``
     - ``handoff-timing-check-bad``
   * - ``handoff-lef-check``
     - the abstract's size, pin names, directions, layers and shapes with the database and the GDS's pin shapes, and that no obstruction covers a pin
     - ``handoff-lef-check-bad``

Placement
---------

The outline is 2,251.20 x 1,406.16 um with its origin at the lower left corner, and the abstract allows mirroring in X and Y.
The obstructions cover the whole outline on Metal1 to TopMetal1, less each pin and the layer's minimum spacing around it, so the chip can route over a copy only on TopMetal2.
Signal pins end at the outline.
Chip cells, wires and fill stay out of the outline below TopMetal2, and at least 2 um from it, which is more than the minimum spacing of every layer up to TopMetal1 (TopMetal1's 1.64 um is the largest).
The pin sides also need a routing channel for the chip's wires to the 194 north pins, about 4 um apart, and to the west and east pins.
The south side has no pin.

Pins
~~~~

The north pins are on Metal4 (0.2 um wide, 0.72 um deep), and the west and east pins on Metal3 (0.72 um deep, 0.2 um wide).
The table gives the centre of the lowest and highest bit along the edge, from the west end for north pins and from the south end for west and east pins.
``make handoff-lef-check`` lists every pin in ``build/checks/handoff/lef/report.txt``, and the LEF gives each shape.

.. list-table::
   :header-rows: 1

   * - ports
     - side, layer
     - pins
     - position (um)
   * - ``clk_adc``
     - west, Metal3
     - 1
     - 723.24
   * - ``adc_rst_n``
     - west, Metal3
     - 1
     - 741.72
   * - ``adc_valid``
     - west, Metal3
     - 1
     - 760.20
   * - ``adc_data[0]`` to ``adc_data[31]``
     - west, Metal3
     - 32
     - 779.10 to 1,356.18
   * - ``out_valid``
     - east, Metal3
     - 1
     - 603.12
   * - ``out_data[0]`` to ``out_data[31]``
     - east, Metal3
     - 32
     - 607.32 to 742.98
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - north, Metal4
     - 3
     - 500.16, 504.00, 507.84
   * - ``scan_in[0]`` to ``scan_in[15]``
     - north, Metal4
     - 16
     - 512.16 to 572.16
   * - ``scan_out[0]`` to ``scan_out[15]``
     - north, Metal4
     - 16
     - 576.00 to 636.00
   * - ``sta_pps``
     - north, Metal4
     - 1
     - 639.84
   * - ``sta_time[0]`` to ``sta_time[47]``
     - north, Metal4
     - 48
     - 644.16 to 831.84
   * - ``dsp_rst_n``, ``clk_dsp``, ``clk_cfg``, ``cfg_rst_n``
     - north, Metal4
     - 4
     - 836.16, 840.00, 843.84, 848.16
   * - ``s_axi_awaddr``, ``awready``, ``awvalid``
     - north, Metal4
     - 14
     - 852.00 to 903.84
   * - ``s_axi_wdata``, ``wready``, ``wstrb``, ``wvalid``
     - north, Metal4
     - 38
     - 908.16 to 1,056.00
   * - ``s_axi_bready``, ``bresp``, ``bvalid``
     - north, Metal4
     - 4
     - 1,059.84 to 1,071.84
   * - ``s_axi_araddr``, ``arready``, ``arvalid``
     - north, Metal4
     - 14
     - 1,076.16 to 1,128.00
   * - ``s_axi_rdata``, ``rready``, ``rresp``, ``rvalid``
     - north, Metal4
     - 36
     - 1,131.84 to 1,272.00
   * - ``VDD``
     - TopMetal1 straps
     - 37
     - x = 30.18 + 60 k, 2.2 um wide, y 11.12 to 1,395.04
   * - ``VSS``
     - TopMetal1 straps
     - 37
     - x = 23.98 + 60 k, 2.2 um wide, y 10.71 to 1,395.45

Each bus runs in index order, bit 0 nearest the west end on the north side and nearest the south end on the west and east sides.
A mirrored copy has its west and east ports on the other sides, and its timing views are unchanged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - source on the chip
     - requirement
   * - ``clk_dsp``
     - 8.333 ns (120 MHz)
     - station-reference PLL
     - common to all copies
   * - ``clk_cfg``
     - 16.666 ns (60 MHz)
     - the same PLL output, divided by two
     - rising edges aligned with clk_dsp at each copy's ports
   * - ``clk_adc``
     - 8.332 ns (120 MHz within 1e-4)
     - the copy's digitizer receiver
     - asynchronous to all others
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - tester
     - shift, and capture of the clk_cfg registers

The block's constraints assume clk_cfg and clk_dsp aligned at its ports, and clk_cfg's period is exactly twice clk_dsp's.
Its hold repair covers up to 0.3 ns between their mean arrivals inside the block, and an offset between the two ports would add to that, so the chip's trees must deliver the two clocks to each copy without one.

The insertion delay from each clock port to the block's registers is given below.
The mean is over all registers of the clock, and the port budgets count from it.
Earliest and latest are the spread over the register and macro clock pins.
The means come from ``make handoff`` (``INSERTION`` lines of the func sessions), and the spread from ``make handoff-timing-check`` (``runs/handoff.rst``), both without derate.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean (ns)
     - earliest (ns)
     - latest (ns)
   * - ``clk_dsp``
     - slow / typ / fast
     - 2.398 / 1.552 / 1.060
     - 2.081 / 1.337 / 0.912
     - 2.562 / 1.653 / 1.139
   * - ``clk_adc``
     - slow / typ / fast
     - 2.191 / 1.413 / 0.965
     - 2.062 / 1.323 / 0.904
     - 2.372 / 1.521 / 1.072
   * - ``clk_cfg``
     - slow / typ / fast
     - 2.393 / 1.516 / 1.025
     - 2.348 / 1.489 / 1.007
     - 2.433 / 1.543 / 1.040

In shift mode scan_clk reaches the registers 2.444 ns (slow), 1.570 ns (typ) and 1.074 ns (fast) after its port, on average.
The timing models carry the earliest and latest figures as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and every setup, hold and clock-to-output arc is counted from the clock port, so the chip's tree need only balance the ports.

Port budgets
------------

Each input is driven as by ``sg13g2_buf_4`` and each output drives 20 fF in the block's constraints.
The external delays count from the clock's mean arrival at the block's registers.
At the slow corner an input of the digitizer may therefore arrive 3.75 ns after clk_adc reaches the registers, which is 2.181 + 3.75 = 5.93 ns after the clk_adc edge at the port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input max / min (ns)
     - output max / min (ns)
   * - digitizer
     - ``adc_data``, ``adc_valid``
     - clk_adc
     - 3.75 / 0
     -
   * - station time
     - ``sta_time``, ``sta_pps``
     - clk_dsp
     - 4.2 / 0
     -
   * - samples
     - ``out_data``, ``out_valid``
     - clk_dsp
     -
     - 3.3 / 0
   * - configuration (func)
     - ``s_axi_*``
     - clk_cfg
     - 9.2 / 0
     - 9.2 / 0
   * - test (shift and capture)
     - ``scan_in``, ``scan_en``, ``test_mode``, ``s_axi_*``, ``scan_out``
     - scan_clk
     - 16.0 / 0
     - 16.0 / 0
   * - resets (func)
     - ``adc_rst_n``, ``dsp_rst_n``, ``cfg_rst_n``
     - none
     - at most 8.0 from the port to the synchronizers
     -

``scan_out`` is not observed in func mode, and the fast-clock registers at the ends of the chains are not observed in capture.
The models give the late clock-to-output arrival only.
The early arrival is up to 0.27 ns earlier under the block's derate (``runs/handoff.rst``), which the chip's hold margin on ``out_*`` and the AXI4-Lite outputs must cover.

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
In shift and capture the ``clk_cfg`` port carries the scan_clk waveform, as both test modes are timed.
The tester holds ``scan_clk`` low from 100 ns before to 100 ns after each change of ``test_mode`` or ``scan_en``, which covers the synchronizers that move each clock root's scan mux (interface specification, Test modes).
clk_dsp and clk_adc run at speed from the tester for the capture.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clk_dsp and clk_adc registers
     - clk_cfg registers
   * - func
     - 0
     - 0
     - own clock
     - ``clk_cfg``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - two pulses of the own clock
     - ``scan_clk``

1. With ``scan_clk`` low, set ``test_mode`` and ``scan_en`` high.
2. Shift the chains on ``scan_clk``.
3. With ``scan_clk`` low, lower ``scan_en``.
   Each fast clock's controller then gives exactly two full pulses of its own clock (launch and capture), the first of them on the 5th or 6th rising edge of that clock after ``scan_en`` falls at the port, and no other pulse.
4. Allow at least 16 cycles of the slower fast clock for both pulse pairs, which covers the controller's synchronizer, the start within 6 cycles and the two pulses, and at least the 100 ns after the change of ``scan_en``.
   Then pulse ``scan_clk`` once to capture the clk_cfg registers.
5. With ``scan_clk`` low, raise ``scan_en`` and shift the results out while the next pattern shifts in.

The fast clocks may run throughout, because the controller's gate passes only the pulse pair in test mode.
When ``test_mode`` rises, a few pulses of each running fast clock still pass until the controller has synchronized it and closed its gate.
The gating bench counted one at each idle gate when ``test_mode`` rose alone, and two (clk_dsp) and three (clk_adc) when it rose with ``scan_en`` as in step 1.
They come before the first shift, which overwrites every register they clock.

Scan chains
-----------

There are 16 chains, chain n from ``scan_in[n]`` to ``scan_out[n]``, with 5,799 registers in all.
In shift every register is clocked by ``scan_clk`` on its rising edge, including those behind clock gates.
``scan_chains.txt`` gives the protocol, each chain's length and its registers in shift order, from the chains that the finishing stage traces and the edge that a shift-mode session finds at each register.

.. list-table::
   :header-rows: 1

   * - chains
     - registers of
     - length
   * - 0, 1
     - clk_adc
     - 417, 416
   * - 2
     - clk_cfg
     - 125
   * - 3 to 15
     - clk_dsp
     - 368 to 377

Power
-----

The block has one supply.
The macros' ``VDDARRAY`` is joined to ``VDD`` inside.

* The supply pins ``VDD`` and ``VSS`` are 37 TopMetal1 straps each, 2.2 um wide, running north to south over the whole block at a 60 um pitch, with each VSS strap 6.2 um west of a VDD strap.
* The block uses no TopMetal2 (``make topmetal2-check``), so the chip's grid crosses it on TopMetal2 and joins the straps with TopVia2 at the crossings.
  A 2.2 um strap takes one column of TopVia2 (0.9 um cuts, 0.5 um enclosure).
* Where two TopMetal2 lines, one of them wider than 5 um, run side by side for over 50 um, they need 5 um between them (the kit's TM2.bR).

The chip's grid must cross every strap of each net with TopMetal2 straps running west to east, one VDD and one VSS strap at least every 200 um along the block, each at least 10 um wide.
A copy then draws its current through 6 to 7 crossings on each strap.

Static IR drop
~~~~~~~~~~~~~~

``make ir-crossings`` (``scripts/ir_crossings.tcl``) computes the static drop in the block with each supply fed only at those crossings.
It assumes 10 um TopMetal2 straps every 200 um, VDD and VSS half a pitch apart, with the first VDD crossing 100 um and the first VSS crossing 200 um from the south end of the straps.
The feed points are ideal, so the drop in the chip's grid and in the TopVia2 at each crossing (about 0.5 ohm for five cuts, under 0.2 mV at the average current) adds to it.
Power is the bench's workload at the typical corner, from the activity of the idle-power check, and resistances are the technology LEF's.

.. list-table::
   :header-rows: 1

   * - feed
     - power
     - VDD drop
     - VSS drop
     - source
   * - TopMetal2 crossings every 200 um
     - 90.3 mW (bench workload)
     - 1.36 mV (0.113%)
     - 1.18 mV (0.098%)
     - ``make ir-crossings`` on final-23
   * - every TopMetal1 strap along its length
     - sign-off workload (75.7 mW in its power check)
     - 1.04 mV (0.087%)
     - 0.91 mV (0.076%)
     - run signoff-17 on final-23

Scaled to the same power, the crossings add about 0.1 mV to the drop with every strap fed, so the drop inside the block stays within its 3% either way.
The chip grid's drop up to the crossings adds to it, so the chip's share must leave room for the block's 3%.
Idle power of the standard cells (clocks running, no pass armed) is at most 15% of full load, and measured at 6.8% (6.00 mW against 88.36 mW; idle-power check on final-23 in signoff-17).

Four copies
-----------

* Each copy has its own ``clk_adc``, ``adc_rst_n``, digitizer port, output port, AXI4-Lite slave (12-bit byte address) and 16 scan chains.
  The chip decodes which copy an AXI4-Lite access goes to.
* ``clk_dsp``, ``clk_cfg``, ``sta_time``, ``sta_pps`` and their resets can be common, with one tree per clock to all four copies.
  The station time must reach each copy within its input budget of 4.2 ns.
* Four copies take 4 x 3.166 = 12.7 mm\ :sup:`2`, not counting the channels between them.

What the chip must check
------------------------

The block's sign-off and the views leave these to the chip:

* Metal density after the chip's fill, since the block's DRC ran without the density rules and the abstract hides the block's own density from the chip's fill.
* TopMetal2 spacing, TopVia2 and the grid's drop and current density up to the crossings.
* Antenna on the chip's wires into the block's inputs, since the abstract carries no antenna areas.
* Hold at the output ports against the early arrival (see Port budgets), and the chip's own derate and uncertainty on the models' arcs.
* Crosstalk, which neither the block's sign-off nor the models include.

These figures rest on estimates:

* The IR drop, on the bench's workload (90.3 mW), the assumed crossings and ideal feed points.
* The sign-off's IR figure of 0.087%, on every strap fed along its whole length.
* The idle-power ratio, on the bench's workload as full load.
* The parasitic corners, on the nominal extraction scaled by 1.12 and 0.88 in capacitance only.
