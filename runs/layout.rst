Layout, second pass
===================

These runs took the RTL of commit 3ee23c4 from the floorplan to the routed block with the scripts of the commits named in `runs <runs.rst>`__.
Figures are at the slow corner in func mode, 5% OCV and the SDC's uncertainty, unless a line says otherwise.
Placement figures are with ideal clocks, later ones with the built tree.

Floorplan
---------

Global route of run grt-1 overflowed by 49,468 over the upright frame buffers.
The kit's SRAM abstracts block all of Metal1 and Metal3, and supply stripes and their pins cover 660 of a frame buffer's 685 um on Metal4, so no signal crosses a frame buffer on a vertical layer in either orientation.
Upright, the stripes also cross Metal5's direction and its via stacks to TopMetal1, and the channels between the pairs opened only to the north.

Run place-2 kept the frame buffers unturned in two rows of two, every pin edge to the north, beside the segment tables on the south edge.
Global route (grt-2) then overflowed by 5,365, all of it over the upper row where the tracks have no capacity, because the lower row's channel had only a 55 um gap to the segment tables as a way out.

Run place-3 moved the segment tables to the east edge under the event log, opened a 60 um gap between the frame-buffer columns and made the channel 80 um, so that the channel opens east into the free south-east and north through the gap.
Global route (grt-3) has no overflow.

.. list-table::
   :header-rows: 1

   * - layer
     - grt-1
     - grt-2
     - grt-3
   * - Metal2
     - 7,840
     - 1,767
     - 0
   * - Metal3
     - 16,678
     - 31
     - 0
   * - Metal4
     - 20,619
     - 3,513
     - 0
   * - Metal5
     - 4,331
     - 54
     - 0
   * - total
     - 49,468
     - 5,365
     - 0

A row piece between the frame buffers and the segment tables in place-2 was narrower than the TopMetal1 strap pitch, and its cells had no supply (PSM-0069).
The floorplan stage now removes row pieces under 65 um.

``scan_en`` is buffered at placement since place-2: case analysis is lifted for ``repair_design`` and set again after it.

Placement
---------

.. list-table::
   :header-rows: 1

   * - mode
     - place-1
     - place-2
     - place-3
   * - func setup WNS / TNS
     - -0.248 / -1.277 ns
     - +0.013 / 0 ns
     - -0.024 / -0.029 ns
   * - shift setup WNS
     - +14.913 ns
     - +16.179 ns
     - +15.841 ns
   * - hold WNS, ideal clocks
     - -0.640 ns
     - -0.643 ns
     - -0.563 ns

Clock tree
----------

Run cts-2 on place-2 left clk_dsp's skew at 1.199 ns.
Its early sinks were whole branches, such as the time tagger's gated registers at 3.02 ns, and the frame buffers' ``B_CLK`` pins as early as 2.68 ns, against a latest sink at 3.75 ns.
``flow/cts.tcl`` now puts a chain of buffers in front of the topmost tree cell, or macro clock pin, whose whole cone arrives more than 0.5 ns before the domain's latest sink (41 buffers in cts-3).

Shift-mode hold is repaired in a session of its own that reads ``constraints/shift.sdc`` (``flow/cts_shift.tcl``): in cts-1 it was -0.979 ns, because hold had been repaired in func mode only.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - cts-1
     - cts-2
     - cts-3
   * - clk_dsp mean / latest insertion
     - 3.237 / 3.555 ns
     - 3.447 / 3.747 ns
     - 3.216 / 3.549 ns
   * - clk_dsp skew
     - 0.831 ns
     - 1.199 ns
     - 0.600 ns
   * - clk_adc mean insertion / skew
     - 2.335 / 0.212 ns
     - 2.589 / 0.264 ns
     - 2.718 / 0.226 ns
   * - clk_cfg mean against clk_dsp's
     - 0.110 ns early
     - 0.102 ns early
     - 0.066 ns early
   * - func setup WNS / TNS
     - -0.563 / -24.127 ns
     - -0.586 / -57.604 ns
     - -0.250 / -6.881 ns
   * - func hold WNS, slow / fast
     - +0.057 / +0.038 ns
     - +0.007 / +0.040 ns
     - +0.043 / +0.038 ns
   * - shift hold WNS, slow / fast
     - -0.979 / -0.654 ns
     - +0.041 / +0.040 ns
     - +0.043 / +0.040 ns

clk_dsp's insertion is over its 2.7 ns target by about 0.5 ns.
About 1.5 ns of it lies ahead of the tree proper: the port wire to the root cells at the core center (0.34 ns), two buffers, the controller gate, the scan mux, the idle gate and the gated root buffer.
Below that, the inferred clock gates and the subtrees behind them, up to seven buffer levels for the 2,310-register gate, set the latest arrival, and the tree builder pads the always-on branch to match (16 buffers, 1.6 ns, in cts-2).
Two changes tried on cts-2's database gained little: a strong buffer at the clk_dsp port (-0.035 ns) and the root's first buffer moved to the port (-0.12 ns).

Global route
------------

Run grt-3 routed without overflow, and antenna repair went from 131 violations to 1 in three rounds.
With global-route parasitics, func setup reads -1.104 ns (TNS -139.9 ns) and hold -0.760 ns at the slow corner and -0.659 ns at the fast one.
The hold misses are the frame buffers' ``A_DIN`` pins, whose Liberty hold time is 0.92 ns at the slow corner, and the setup misses lie in the sample window and the Farrow lanes.
Some clock nets to macro pins took long routes: clk_dsp's latest sink reads 4.43 ns and its skew 1.59 ns on these estimates.

Detailed route, ECO and finishing
---------------------------------

Run route-3 routed grt-3's database on 8 threads in about 35 minutes, ending with no router marker and no antenna violation.
Extracted in a session of its own, it read -0.792 ns of setup (TNS -4.561 ns) at the slow corner and -0.647 ns (slow) and -0.493 ns (fast) of hold.
With routed parasitics clk_dsp's sinks spread from 2.50 to 3.68 ns (mean 2.94 ns).

The ECO (run eco-3) inserted 28 hold buffers, resized four cells on the worst setup path, rerouted the 122 nets whose pins had changed or moved, and added 15 diodes for 11 nets that the reroute had put over the antenna ratio.
Its first attempt extracted parasitics in the routing session itself, and the router then refused the wires that extraction leaves (DRT-1010), so extraction now has its own stage.
The finishing stage renamed 51 nets that shared a name with the buffer driving them, traced the 16 chains again into ``scan_chains.txt`` and wrote the database, DEF, netlist and SPEF (final-3), and KLayout streamed the GDS.
The whole sign-off of final-3 is in `signoff <signoff.rst>`__.

Third pass: clock roots, gate clones and the routed tree
--------------------------------------------------------

Run final-3 missed the clock targets after routing (clk_dsp 2.963 ns mean insertion and 1.181 ns skew), and the skew drove most of its setup misses.
Reading the trees of final-3 gave four causes:

* the clk_dsp port's own drive took 0.22 ns to reach the first tree buffer, 1,000 um away at the core center, and two single-load buffers followed it;
* the 2,310 registers of one clock gate spread over the whole die, and the tree builder's binary tree below that gate had seven levels (1.06 ns);
* nine small gated trees had one buffer driving 16 or 32 registers, over the fanout limit of 8;
* a chain of five buffers that the tree stage had put ahead of 32 frame-buffer registers, on placement estimates, came out 0.68 ns later once routed.

The tree stage now clones each clock gate of more than 300 registers, or of 64 or more spread over more than 800 um, once for each region of its registers (26 clones), puts a strong buffer at each fast clock port and removes the single-load buffers behind it, splits clock nets over 8 loads, and makes the scan muxes twice as strong.
``scan_clk`` reached the scan muxes through a weak input buffer and one repeater, 0.34 ns behind clk_dsp's own path; it now has a strong buffer at its port and one per scan mux beside it.
The shift stage delays clk_cfg's scan input with 8 cells until it arrives with its clock input, so that clk_cfg's tree keeps its place against clk_dsp's in shift and capture.
A first attempt with the port buffers and the stronger muxes alone lowered clk_dsp's mean estimate by 0.085 ns only; the gate clones gave most of the gain.

After routing, a clock-skew stage (``flow/clock_eco.tcl``) reads the extracted wires and fits each fast clock into a 0.45 ns window, by shortening late delay chains and delaying early cones.
In route-5 every sink was already inside the window, and the stage changed nothing.
The timing ECO that follows repairs slew, capacitance and fanout with Liberty's limits, the worst setup path, and hold at both corners with a margin of 0.1 ns (149 hold buffers), and a last stage repairs shift-mode hold on the extracted ECO (17 buffers).

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - cts-3 (placement estimates)
     - cts-5 (placement estimates)
     - grt-5 (global-route estimates)
     - route-5 (extracted)
     - eco-5 (extracted)
   * - clk_dsp mean insertion / skew
     - 3.216 / 0.600 ns
     - 2.723 / 0.492 ns
     - 2.655 / 0.574 ns
     - 2.448 / 0.412 ns
     - 2.448 / 0.414 ns
   * - clk_adc mean insertion / skew
     - 2.718 / 0.226 ns
     - 2.424 / 0.318 ns
     - 2.362 / 0.379 ns
     - 2.229 / 0.401 ns
     - 2.230 / 0.402 ns
   * - clk_cfg mean against clk_dsp's
     - 0.066 ns early
     - 0.040 ns early
     - 0.116 ns late
     - 0.247 ns late
     - 0.268 ns late
   * - setup WNS / TNS
     - -0.250 / -6.881 ns
     - -0.321 / -8.580 ns
     - -1.003 / -132.9 ns
     - -1.119 / -6.754 ns
     - -0.356 / -3.044 ns
   * - hold WNS
     - +0.043 ns
     - +0.042 ns
     - -0.298 ns
     - -0.241 ns
     - +0.071 ns

Global route (grt-5) had no overflow, and detailed routing (route-5) ended with no router marker after two antenna rounds.
The setup misses left after the ECO lie in the Farrow lanes, where the fraction ``mu`` fans out to every interpolator multiply (``u_lane1.mu[31]`` to ``h2_low[23]``, -0.356 ns), and in the lanes' ``branch2`` sums.
The repair is held to the worst endpoint, as before, and a fuller setup repair has not been tried.
clk_cfg's lag grew from 0.040 ns on estimates to 0.268 ns once routed, close to its 0.3 ns bound; the clock-skew stage does not adjust clk_cfg.

ECO experiment after signoff-3 (not in the flow)
------------------------------------------------

Run final-6 took final-5's routed database (route-5) through three changes that are not committed, to test the fixes for signoff-3's misses:

* the clock-skew stage moved each tree buffer that drives only registers and stands more than 100 um from them to their centre (45 buffers);
* the timing ECO freed ``scan_en`` from case analysis for ``repair_design``, as placement does, raised the slew and capacitance margins from 10% to 20%, repaired setup on every failing endpoint (``-repair_tns 100``) rather than the worst, and ended with ``repair_design`` behind the hold buffers.

Run signoff-4 is ``signoff run --only lock,design,placement,routing,antenna,parasitics,corners,slack,electrical,clocks,lvs`` on final-6, without DRC (LVS passed as well):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (final-5)
     - signoff-4 (final-6)
   * - clock pins over 150 ps at typical
     - 24 (worst 540 ps)
     - 2 (worst 190 ps)
   * - slew pins over, slow / typical / fast
     - 68 / 38 / 4
     - 31 / 7 / 4
   * - capacitance pins over, slow / typical
     - 13 / 1
     - 9 / 1
   * - setup WNS, slow, func
     - -0.702 ns (171 endpoints, TNS -38.9 ns)
     - -0.834 ns (164 endpoints, TNS -36.7 ns)
   * - routing, antenna, placement
     - pass
     - pass

The clock-pin slew and the scan_en slew were largely cured, but the worst setup path became a clock-gate enable (``u_registers.sta_time_input[1]`` to ``_160512_/GATE``, -0.834 ns), and frame-buffer ``A_DIN[31]`` still reads 2.31 ns at the slow corner.
Since setup got worse and DRC has not run on final-6, the changes stay out of the flow until the gate-enable path is understood; ``build/flow`` holds final-5.

Fourth pass: correlated estimates and the two-stage branch sums
----------------------------------------------------------------

From commit 1ed76a1 every timing-driven step times the slow corner with maximum RC and the fast corner with minimum RC, as sign-off does (`correlation <correlation.rst>`__).
The RTL gained the two-stage branch sums (23b0db7) and the registered counter clear (cbdfecc), and the floorplan keeps the outline of the RTL freeze, now at 55.09% utilization.
The runs, in order:

* place-5a, the old RTL on the scaled estimates: placed setup +0.007 ns in func.
* cts-5b, the same with the tree stage's new repair of every failing endpoint: -2.27 ns after the tree, on a string of 60 ``rebuffer`` cells into a lane's fraction register. The repair after the tree now strips such chains and repairs again without buffering, as placement does.
* cts-5c, the new lanes, three times to global route. After the tree, setup was -0.365 ns on clock-gate enables of the pass counters, which cleared on the 48-bit station-time compare; they now clear on the registered pass start. At global route, clk_dsp's latest sink read 4.6 ns, behind leaf buffers moved onto the frame-buffer macros and then behind one gate's tree round a frame-buffer row. Leaf buffers whose pins spread over more than 120 um now stay, and gate groups are split at macros (32 clones).
* final-7, the clean clone of 9edc3ce (run signoff-5): placed setup +0.014 ns in func, +0.067 ns after the tree's repair (483 cells, 7,949 um\ :sup:`2`), clk_dsp 2.813 ns mean and 0.477 ns skew on estimates. After routing, setup read -5.29 ns: a frame-buffer capture multiplexer (``sg13g2_a221oi_1``) in the channel between the frame-buffer rows drove a NOR gate above the upper row, 268 um away, over a route round the macros (0.36 to 0.53 pF, 7 to 10 ns of slew) into the time-tag slot registers. Placement estimates do not see the detour. The ECO's repair took it to -0.78 ns on its estimates and -1.31 ns extracted, with the worst paths now on ``u_frame_buffer.dsp_restart``'s fan-out into the polynomial engine.
* Two placements of the same RTL without the macro-input buffers (f) and with a placement blockage where the frame-buffer gap meets the channel (g) gave -5.25 and -4.48 ns at global route, so neither change is the cause. On f's global routes, ``repair_design`` and a second global route took the estimate to -1.37 ns in three minutes, and the global-route stage does that from commit f592947.
* final-8, final-7's tree-stage database through the new global-route stage: -0.975 ns at global route (66 buffers in 48 nets, overflow 38).
