Clock insertion on the latest sink
==================================

The requirements cap the insertion delay of clk_dsp and clk_adc at 2.7 ns, to match the neighbours, and the specification applies the cap at the slow corner in every mode.
Up to final-18 the own clock check compared the mean sink arrival with the cap, so final-18 passed at a mean of 2.535 ns (func) while its latest clk_dsp clock pin was at 2.774 ns.
The check now judges the latest sink of each tree in every mode and prints the mean beside it (commit ff26e6c).
Its bad case gained a copy of the layout with three delay cells ahead of one clk_dsp leaf, which must fail the cap while the mean stays under it: on the tree of run cts-20 that moved the latest sink from 3.115 to 4.818 ns and the mean by 0.002 ns.

Run cts-20 is a clean clone of 8c29df5 (final-18's scripts and RTL) taken to the tree stage, to read the tree.
Run final-19 is the layout of this change (commit 3ad4be0's flow on the RTL of issue 20).
Figures are at the slow corner without derate, on placement estimates at the tree stage and on the flow's extraction after routing.

Where the time goes
-------------------

The latest sinks of final-19's tree stage sit behind an enable gate, about 1.0 ns of the path before the tree even starts:

::

    clk_dsp_port/X                     0.157   port buffer
    u_controller_gate.u_cell/CLK       0.337   0.18 ns of wire from the die edge, 0.35 ns slew
    u_controller_gate.u_cell/GCLK      0.586
    u_scan_mux.u_cell/X                0.814
    u_idle_gate.u_cell/GCLK            1.065
    clk_dsp_gated_root/X ... leaf      2.232   five levels of the trunk
    enable gate _79244_/GCLK           2.465
    four levels below the gate         3.154   sample window register

With every delay cell taken off its path, the latest clk_dsp sink would still arrive at 2.894 ns at the tree stage and 2.685 ns after routing (sample window registers behind a gate of 160 registers).
The tree builder's subtree under a gate of 150 to 216 registers is three or four levels deep, against two under a gate of 64 or fewer.

Attempts
--------

1. Window top in the clock ECO (commits ff26e6c and 3ad4be0).
   The routed clock ECO fits each fast clock's sinks into a 0.45 ns window, and the window's top may no longer pass 2.57 ns on clk_dsp and 2.61 ns on clk_adc, the cap less the shift offset below and 0.03 ns.
   On final-19 it took 19 delay cells off clk_dsp's chains, and the latest sink moved from 2.914 to 2.733 ns.
   It could not go further.
   The sinks of the sample window have no delay cell above them (2.685 ns), and the latest, 406 registers of the polynomial engine, kept three (``delaybuf_19``, ``_15`` and ``_14``, 0.42 ns in all).
   Those three lie below ``delaybuf_81`` on the trunk, which the ECO took off, and the ECO left every cell below a changed one alone, since its timing no longer held there.
   The ECO now counts a removed chain's saving in the cones below it (commits 85328d4 and 7348183).
   Run again on the same routed database it took off 40 cells in place of 19, the three above the polynomial engine among them, and the frame buffers' B_CLK pins lost two or three delay cells each (0.2 to 0.35 ns).
   The latest sink stayed at 2.733 ns: it is now a group of Farrow lane 1 registers behind ``clk_early_6``, a 0.31 ns delay cell whose cone also holds sinks near the window's floor.
2. Shift-mode offset (commits ff26e6c and cbd5e80).
   In shift, scan_clk reaches the scan muxes from one port on the north edge.
   In run cts-20 clk_dsp's mux took it over 1,270 um of wire at 0.50 ns of slew, and the mux's output came 0.147 ns later than in func (clk_adc 0.067 ns).
   Buffers halfway to the muxes with none beside the port made it 0.127 and 0.154 ns, since the port buffer then drove all three long wires.
   A repeater halfway along each branch, with the branch buffers back beside the port, made it 0.097 and 0.056 ns at the tree stage and 0.080 ns on clk_dsp after routing.
3. Gate clones of at most 64 registers (run e3, not laid out).
   On final-19's placement the tree stage alone, with the clone bound at 64 registers in place of 300 (91 clones in place of 31), gave clk_dsp a mean of 2.788 ns in place of 2.898, a latest sink of 3.110 in place of 3.235, and a latest sink without delay cells of 2.799 in place of 2.894.
   That is about 0.1 ns, which with attempt 1 would bring the routed latest sink to about 2.59 ns in func and 2.67 in shift.
   It was not laid out, since it changes the tree stage and this change had time for one layout from the tree stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - run, stage
     - clk_dsp latest (func / shift)
     - clk_dsp mean (func)
     - clk_adc latest (func / shift)
     - clk_cfg gap (func / shift / capture)
   * - final-18, final (hand-off models and clock check of signoff-11)
     - 2.774 / not read
     - 2.535
     - 2.401 / not read
     - 0.076 / 0.175 / 0.156
   * - cts-20, tree stage
     - 3.115 / 3.255
     - 2.841
     - 2.619 / 2.683
     - -0.069 / -0.189 / -0.049
   * - final-19, tree stage
     - 3.235 / 3.328
     - 2.898
     - 2.629 / 2.682
     - 0.022 / -0.010 / 0.082
   * - final-19, first clock ECO (3ad4be0)
     - 2.733 / 2.813
     - 2.535
     - 2.388 / 2.388
     - 0.199 / 0.351 / 0.430
   * - final-19, clock ECO of 85328d4
     - 2.733 / 2.813
     - 2.528
     - 2.388 / 2.388
     - -0.128 / 0.342 / 0.421
   * - final-19, clock ECO of 7348183
     - 2.733 / 2.813
     - 2.528
     - 2.388 / 2.388
     - 0.014 / 0.354 / 0.433
   * - final-19, final (clock check in signoff-12)
     - 2.738 / 2.817
     - 2.527
     - 2.388 / 2.388
     - -0.019 / 0.361 / 0.440

The hand-off models of final-19, built by ``make handoff`` from the sign-off style extraction without the input driving cell, give clk_dsp a ``max_clock_tree_path`` of 2.681 ns and a mean of 2.471 ns in func at the slow corner, 57 ps under the clock check's figures on the same database.
The block's constraints put ``sg13g2_buf_4`` at every input, the clock ports too, and the models are written without it.
At clk_dsp's port buffer that makes 0.028 ns before the port and 0.056 ns of slew into the buffer, 0.060 ns at the buffer's output in all (0.160 against 0.100 ns).
The clock check counts from the clock's edge at that driving cell, so it includes the 0.028 ns before the port; counted from the port, its latest clk_dsp sink would be at 2.710 ns in func.
Either way the cap is missed, and the miss stands on the clock check's figures.

This change also opened clk_cfg's gap to clk_dsp in shift and capture past its 0.3 ns target, a regression.
The clock ECO matches clk_cfg to the mean that clk_dsp's edits will leave, which it predicted at 0.177 ns lower where routing gave 0.096, and the func gap came to 0.014 ns.
Its trim removes delay cells at clk_cfg's port, which lie on the func path only, so no trim reaches the shift and capture gaps.
This record first put the regression down to the repeater on clk_cfg's scan branch, which issue 24 quoted; the trace below shows otherwise.

Final-20 (issue 24)
-------------------

Final-20 is the layout of issue 24's RTL, built from the RTL by the flow of commit 173d957 in a clean clone (early stages on 4 threads, late stages on 12).

clk_cfg's gap.
On final-19's routed database, timed in shift at the slow corner, clk_cfg's scan mux took scan_clk on its A1 input at 2.000 ns and the port's clock on A0 at 1.526 ns, while clk_dsp's mux had them 0.07 ns apart:

::

    scan_clk_port/X                    0.153
    scan_clk_u_cfg_root/X              0.277   branch buffer beside the port
    scan_clk_u_cfg_root_repeater/X     0.408   560 um branch, repeater halfway
    clk_cfg_scan_delay1 ... 5          2.000   two delay cells and three buffers
    u_cfg_root...u_scan_mux/A1         2.000   (A0: 1.526 after the trim)

The tree stage sizes that scan chain so that A1 arrives about as late as A0, with the repeater already in place, and did so on final-19 (0.014 ns short of its target).
After routing, clk_cfg came 0.478 ns late against the mean to come, and the clock ECO took 0.41 ns of delay cells off the port's chain and none off the scan chain, so A1 was left 0.47 ns after A0.
The repeater costs the scan path 0.13 ns, which the tree stage's chain absorbs, and it stays.
The trim now times the scan inputs with a probe clock on scan_clk and trims the scan chain to the tree stage's rule as well (commit 6820ca2).
On final-19's routed database it took 0.366 ns off the port chain and 0.341 ns off the scan chain, and on final-20 0.340 and 0.239 ns.

A second skew round.
On final-20 routing left three of the frame buffers' clk_adc A_CLK pins at 3.31, 3.21 and 2.63 ns behind delay chains whose nets went round the macros (clk_adc skew 1.264 ns).
The clock ECO took 7 chain buffers off on those figures, the rerouted nets took the short way, and the pins came at 1.74 to 1.75 ns, 0.31 ns below the window's floor (clk_adc skew 0.767 ns).
A second round of the same balancing on the first round's routed and extracted edits now follows as a stage of its own, ``skew_eco`` (commit afa04f7).
Its first run delayed clk_adc's outer cone by one step of the three that the A_CLK pins needed, which kept the pins from their own buffers (skew 0.628 ns).
An early cone now takes buffers only where all its steps fit under the window's top (commit 173d957), and the second round then put three buffers ahead of the A_CLK pins.

Macro clock pins and the read path.
With the second round in place, the setup ECO ended at -0.101 ns on the flow's extraction, on the frame buffer's read path from macro 3 to ``u_frame_buffer.capture[5]`` (capture[3], [7], [9] and [57] between -0.04 and -0.10 ns).
Macro 3's B_CLK came at 2.396 ns behind three delay cells, 0.18 ns after the capture registers' clock.
The rule for macro clock pins stopped at the cell next to the pin, whose input arrived below the floor, and left the two above it.
It now goes on up the chain and takes a single-load cell where the pin, less that cell's own delay, stays at or above the floor (commits a02f620 and 925ee2a).
The rule also passed over any net with a load other than a macro pin, and the routing's antenna diodes sit on the frame buffer's B_CLK nets; they no longer count (commit cbe50cd).
The second round then took one cell each off the B_CLK nets of macros 0 and 2 and of macros 1 and 3.

.. list-table::
   :header-rows: 1

   * - final-20, stage (clock check)
     - clk_dsp latest (func / shift)
     - clk_dsp mean (func)
     - clk_adc latest, skew (func)
     - clk_cfg gap (func / shift / capture)
   * - tree stage (flow's report, placement estimates)
     - 3.046 / not read
     - 2.819
     - not read
     - not read
   * - routed (flow's report)
     - 2.986 / not read
     - 2.570
     - 3.312, 1.264
     - not read
   * - clock ECO, first round
     - 2.624 / 2.682
     - 2.477
     - 2.505, 0.767
     - 0.022 / 0.050 / 0.108
   * - second round of afa04f7
     - 2.574 / 2.649
     - 2.437
     - 2.504, 0.628
     - 0.063 / 0.085 / 0.160
   * - second round of 173d957
     - 2.574 / 2.649
     - 2.437
     - 2.505, 0.435
     - 0.062 / 0.073 / 0.147
   * - second round of cbe50cd
     - 2.574 / 2.649
     - 2.438
     - 2.505, 0.435
     - 0.061 / 0.072 / 0.147
   * - final (clock check in signoff-14)
     - 2.573 / 2.657
     - 2.433
     - 2.500, 0.430
     - 0.071 / 0.083 / 0.167

On final-20 the own clock check passes all 18 lines, the insertion cap included, which final-19 missed (2.738 / 2.817 ns).
The gate clones of attempt 3 were not needed and were not laid out.
The tree stage already read clk_dsp's latest sink 0.19 ns earlier than final-19's (3.046 against 3.235 ns) on the new placement, and the first skew round alone met the cap (2.624 / 2.682 ns); the second round took it to 2.574 / 2.649 ns.
Why the new placement gave the earlier tree was not looked into.

Final-21 (issue 27)
-------------------

Final-21 is the layout of issue 27's RTL (commit f8dfd44), built from the RTL by the same flow in a clean clone, with no stage run twice.
The two skew rounds took 29 and 9 chain buffers off the macro clock pins and added none.

.. list-table::
   :header-rows: 1

   * - final-21, stage
     - clk_dsp latest (func / shift)
     - clk_dsp mean (func)
     - clk_adc latest, skew (func)
     - clk_cfg gap (func / shift / capture)
   * - tree stage (flow's report, placement estimates)
     - 3.055 / not read
     - 2.759
     - 2.774, 0.541
     - not read
   * - routed (flow's report, before the clock ECO)
     - 2.782 / not read
     - 2.461
     - 3.174, 1.117
     - not read
   * - first round (flow's report)
     - 2.636 / not read
     - 2.459
     - 2.480, 0.450
     - not read
   * - final (clock check in signoff-15)
     - 2.612 / 2.671
     - 2.450
     - 2.482, 0.445
     - 0.029 / 0.097 / 0.157

The own clock check passes all 18 lines on final-21: clk_dsp skew 0.475 ns, clk_adc 0.445 ns and clk_cfg 0.414 ns at worst, under 0.6 ns.

Final-22 and final-23 (issue 31's RTL)
--------------------------------------

Final-22 is the layout of issue 31's RTL (commit f7744f7), built from the RTL by the same flow in a clean clone, with no stage run twice.
The first skew round took 60 chain buffers off and the second 15, and the latest clk_dsp sinks were then 289 registers below one clock gate of Farrow lane 1 (``u_lane1.g_component[1]``), with no delay chain above them: below the gate their path ran through three ``sg13g2_buf_8`` cells (``clk_split_35``, ``clk_split_36``, ``clk_split_55``) that the tree stage adds where a net has more than 8 loads.
The own clock check in signoff-16 read clk_dsp's latest sink at 2.709 ns in func and capture and 2.753 ns in shift, over the 2.7 ns cap; every other line passed.
On final-22's routed database with its sign-off extraction, making those three cells ``sg13g2_buf_16`` took the latest sink to 2.630 ns (func, slow) in an OpenROAD session that was not committed.
The second skew round now makes every ``sg13g2_buf_8`` above a sink later than the window's top (2.57 ns on clk_dsp) an ``sg13g2_buf_16`` before it balances (``flow/skew_eco.tcl``, 2b8ecee); on final-22's first-round database that was 11 cells, and the round then took 12 chain buffers off.
Final-23 is final-22 rebuilt from the second skew round on, in the same clone.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_dsp latest (func / shift)
     - clk_dsp mean (func)
     - clk_adc latest, skew (func)
     - clk_cfg gap (func / shift / capture)
   * - tree stage (flow's report, placement estimates; both layouts)
     - 3.246 / not read
     - 2.874
     - 2.599, 0.291
     - not read
   * - routed (flow's report, before the clock ECO; both layouts)
     - 2.911 / not read
     - 2.583
     - 2.438, 0.303
     - not read
   * - first round (flow's report; both layouts)
     - 2.765 / not read
     - 2.494
     - 2.438, 0.303
     - not read
   * - final-22, second round (flow's report)
     - 2.721 / not read
     - 2.480
     - not read
     - not read
   * - final-22, final (clock check in signoff-16)
     - 2.709 / 2.753
     - 2.477
     - 2.438, 0.304
     - 0.030 / 0.132 / 0.176
   * - final-23, second round with the upsizing (flow's report)
     - 2.618 / not read
     - 2.455
     - 2.438, 0.303
     - not read
   * - final-23, final (clock check in signoff-17)
     - 2.619 / 2.686
     - 2.455
     - 2.427, 0.306
     - 0.055 / 0.141 / 0.209

The own clock check passes all 18 lines on final-23: clk_dsp skew 0.481 ns, clk_adc 0.306 ns and clk_cfg 0.371 ns at worst, under 0.6 ns.
In shift, clk_dsp's latest sink is 14 ps under the cap.
