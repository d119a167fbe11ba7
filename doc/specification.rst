Specification
=============

``drfe`` is the Doppler-tracking VLBI downlink recovery front end of the ground-station back-end ASIC.
It takes one band and polarization from the digitizer receiver, aligns its VDIF frames, checks them against station time, resamples the samples to station time by a predicted delay and removes the residual carrier phase.
It is one flat block in IHP SG13G2 at 120 MHz, with seven SRAM macros and about 31,000 standard cells.
The chip carries four copies.

The ports and registers, and the behavior seen at them, are specified in the `interface specification <interface.rst>`__, with the numbers that a testbench needs.
This document describes the design behind that behavior and derives its main sizes and margins.
Cell counts, areas and clock figures are estimates until the first synthesis and the first clock tree.

Data path
---------

::

   adc_* -> frame aligner -> frame buffer -> frame reader and -> sample window -> Farrow lanes -> rotator -> out_*
            (clk_adc)        4 x 2P 512x32   reconciler          (clk_dsp)        0 and 1          |   ^
                                             event log                             ^               v   |
                                             1P 256x64         polynomial engine --+         phase detector,
                                                               2 x 1P 512x64                 loop filter, NCO

* The frame aligner (clk_adc) finds and confirms frame sync, computes each frame's index during its header and queues the index with the frame's start address in the buffer.
  It writes a frame's 1,016 payload words only if all of them fit, and it pads a frame that is cut off with zeros, so the buffer always holds whole frames.
* The frame buffer is an asynchronous FIFO of payload words over the four two-port macros.
  Word ``w`` is in macro ``w[10:9]`` at address ``w[8:0]``.
  Port A writes on clk_adc and port B reads on clk_dsp.
  The write and read pointers cross as Gray counts through two-flop synchronizers, and the four-entry header queue crosses as held data qualified by its own Gray count.
* The frame reader and time-tag reconciler (clk_dsp) take one header at a time and decide from its index whether the frame is delivered, dropped or replaced by zeros.
  A delivered frame is read from its queued start address.
  Missing frames are filled with zeros on a timer that follows the arrival times of the received headers.
  Each decision writes one entry to the event log.
* The polynomial engine (clk_dsp) steps third-order forward differences of delay and phase, one pair of samples per cycle, from the live segment table.
  The other table is loaded over AXI4-Lite, and the two swap at a pass start.
* The sample window holds the recent stream samples for both lanes.
  Each Farrow lane has its own fractional-delay accumulator, and the accumulator, its wrap and the read-pointer step close in one cycle.
  Lane 0 makes the even output sample and lane 1 the odd one.
* The rotator turns each sample by the predicted phase plus the NCO phase.
  The phase detector, the proportional and integral loop filter and the NCO close the residual carrier loop.
* ``out_data`` carries two samples per word, qualified by ``out_valid``.

Farrow lanes
~~~~~~~~~~~~

A lane registers its taps from the sample window and gives its sample nine pairs later.
Every lane register moves only when the pair advances, so a stall holds each pair in its stage.
``mu[k]`` is the fraction of the pair in stage ``k``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - stage
     - registers
     - operation
   * - 1
     - taps (I and Q), ``mu[1]``
     - taps from the sample window, fraction ``acc[31:22]``
   * - 2
     - two partial sums per branch
     - constant-coefficient sums in canonical signed digits over each half of the taps
   * - 3
     - branch values B0 to B3
     - the two partial sums added
   * - 4
     - H3 products
     - H3 times ``mu[3]``, split at fraction bit 5
   * - 5
     - H2
     - the two products and B2 added
   * - 6
     - H2 products
     - H2 times ``mu[5]``
   * - 7
     - H1
     - the two products and B1 added
   * - 8
     - H1 products
     - H1 times ``mu[7]``
   * - 9
     - sample
     - H0 rounded and saturated to 8 bits

The first partial sum takes taps 0 to ceil(``TAPS``/2) - 1 and the branch's constant, which folds in the sign corrections of all its terms, and the second takes the other taps.
A branch whose coefficients mirror about the centre works on the tap pairs (``t``, ``TAPS`` - 1 - ``t``).
Its first partial takes the first ceil(P/2) of its P pairs, and the second the other pairs and, at odd ``TAPS``, the centre tap.
Each partial and each branch register is as wide as its branch (17, 16, 19 and 19 bits for B0 to B3 at ``TAPS`` = 4), and both sums wrap at that width.
The branch value is then exact even where a partial alone would not fit, as B0's first partial reaches 32,768 at full scale.
B2, B1 and B0 wait in 1, 3 and 5 registers after stage 3 for their Horner stages.

``mu[3]``, ``mu[5]`` and ``mu[7]`` drive the I multiplies, and a second copy of each drives the Q ones, so each fraction net carries half the multiplier load.
The registers of both copies carry the ``keep`` attribute, since Yosys merges registers with the same input, clock, enable and reset.

The lane latency is 9 pairs, from the window taps to the lane samples.
The NCO delays the predicted phases by 7 pairs (the lane latency less the phasor index and lookup stages), so that each sample turns by the phase of its own pair, and the rotator's valid pipeline has 12 stages (the lane latency plus 3).
The lanes, the rotator and the output register hold the pairs that are lost at a pass end (interface specification, Polynomial engine).

Until run signoff-3 the branch sums took one cycle (see RTL freeze).
Their second stage added 142 register bits to each component of a lane, and the fraction gained 40 bits per lane (``mu[7]`` and the Q copies).
The NCO gained one stage of both predicted phases (64 bits) and the rotator one valid bit.

Units
-----

One module per file in ``rtl/``.
Macros and library cells are instantiated through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 40 18

   * - module
     - clock
     - function
     - cells (estimate)
   * - ``drfe``
     - all
     - top, instances only
     - 0
   * - ``drfe_pkg``
     -
     - period and reset kind per domain, widths, ``TAPS``
     - 0
   * - ``drfe_clock_root`` (x3), ``drfe_clock_controller``
     - each
     - controller gate, scan mux and idle gate of one root
     - 150
   * - ``drfe_reset_sync``, ``drfe_sync``
     - each
     - reset and bit synchronizers
     - 150
   * - ``drfe_frame_aligner``
     - adc
     - sync hunt, frame index, payload write, zero padding
     - 1,500
   * - ``drfe_frame_buffer``
     - adc, dsp
     - four 2P macros, FIFO pointers, header queue, data-path restart
     - 1,500
   * - ``drfe_timetag``
     - dsp
     - frame reader, reconciler, fill timer, log write
     - 2,500
   * - ``drfe_event_log``
     - dsp
     - log macro, read port for the registers
     - 400
   * - ``drfe_poly_engine``
     - dsp
     - segment tables, forward differences
     - 4,000
   * - ``drfe_sample_window``
     - dsp
     - sample history, tap selection for both lanes
     - 1,500
   * - ``drfe_farrow_lane`` (x2)
     - dsp
     - accumulator, branch filters, Horner stages
     - 2 x 6,000
   * - ``drfe_rotator``, ``drfe_nco``
     - dsp
     - phasor lookup, complex multiply, NCO
     - 3,500
   * - ``drfe_phase_detector``, ``drfe_loop_filter``
     - dsp
     - residual carrier loop
     - 1,500
   * - ``drfe_axi_slave``
     - cfg
     - AXI4-Lite slave, register port into clk_dsp
     - 800
   * - ``drfe_registers``
     - dsp
     - control and status registers, table load, log access
     - 1,700
   * - ``drfe_sram_2p_512x32``, ``drfe_sram_1p_512x64``, ``drfe_sram_1p_256x64``, ``drfe_clock_gate``, ``drfe_clock_mux``
     -
     - wrappers
     - macros and root cells

The table sums to about 31,200 cells at ``TAPS`` = 6, as planned.
The first synthesis gave about 47,900 logic cells at ``TAPS`` = 6, mostly because each Farrow lane came to about 13,500 cells: its six Horner products are exact to the widths of the interface specification.
A tap costs about 1,100 cells over both lanes, so ``TAPS`` = 4 is the value within 4 to 8 nearest 31,000 cells, and ``drfe_pkg`` sets it (45,101 logic cells at commit 3ee23c4, 46,732 with the two-stage branch sums at commit 9edc3ce).
The lanes accept ``TAPS`` from 4 to 8 at the same throughput of one pair per cycle.
Timing at 120 MHz is established for ``TAPS`` = 4 only.
At 7 and 8 each partial sum has four taps, as many as the one-cycle branch sums that missed the period at the slow corner.
The cells per unit are recorded in ``runs/synthesis.rst``.
About 900 delay cells at the SRAM inputs and 300 at the clk_cfg to clk_dsp crossing are added at layout (see the derivations).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - port A
     - port B
   * - frame buffer 0 to 3
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - write, clk_adc
     - read, clk_dsp
   * - segment table 0 and 1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - read and write, clk_dsp
     -
   * - event log
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - read and write, clk_dsp
     -

All macro pins are on the bottom edge, on Metal2.
The supply pins (``VDD``, ``VDDARRAY``, ``VSS``) are Metal4 stripes across the macro's height, and ``VDDARRAY`` is joined to ``VDD``.
All writes are whole words, so the bit masks are tied to all ones.
The ``*_DLY`` pins are tied to 1, as the kit's datasheet requires, and the BIST ports are tied off.

Each read port's data goes straight into a register placed at the macro pins, with nothing else in the path.
The macro clock pins are balanced with the registers, with no advance, and each switching data, address and control input gets two delay cells for hold, placed in the channel.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reset port
   * - ``clk_dsp``
     - 8.333 ns
     - station-reference PLL
     - ``dsp_rst_n``
   * - ``clk_adc``
     - 8.332 ns (120 MHz plus 1e-4)
     - digitizer receiver, asynchronous to all others
     - ``adc_rst_n``
   * - ``clk_cfg``
     - 16.667 ns
     - clk_dsp's PLL, rising edges aligned with clk_dsp
     - ``cfg_rst_n``
   * - ``scan_clk``
     - 40 ns
     - tester, shift and capture of the clk_cfg registers
     -

``drfe_pkg`` names each domain's period and reset kind, and the registers of a domain use that one clock and that one reset.
The resets are active low, asserted asynchronously and released synchronously.
This is the practice of one named period and reset kind per domain (Clash, New feature: configurable initial values, section Synthesis domains).
SDC clock names are the port names in all modes.

Clock roots
~~~~~~~~~~~

Each fast root is a short chain of library cells inside ``drfe_clock_root``, placed next to each other by script.
From the port the clock passes, in this order:

1. The clock controller's gate, on the free-running clock.
   It is open in func mode.
   In test mode it is closed except for the launch and capture pulses, which a counter on the same clock times after ``scan_en`` falls.
2. The scan mux.
   It is switched only while both of its inputs are low, because the controller's gate is closed in test mode and the tester holds ``scan_clk`` low around each change of ``test_mode`` or ``scan_en``.
3. The idle gate, which stops the data-path branch while no pass is armed or running and no table write is pending.
   ``test_mode`` holds it open.
4. The tree.

An always-on branch leaves the root between the scan mux and the idle gate.
It clocks the reset synchronizers, the crossings, the register port, the pass control and the event log.
clk_cfg's root has the scan mux only.

All other gates are inferred by Yosys from register enables, as ``sg13g2_slgcp_1`` with its SCE pin tied low.
The scan stage connects all SCE pins to ``scan_en`` before the chains are stitched, so shift reaches all registers.
The clock-tree stage clones an inferred gate of more than 300 registers, or of 64 or more spread over more than 800 um, once for each region of its registers, with the same clock, enable and scan enable, so that the long distances lie on the trunk above the gates.
The library gate is placed by hand only at the roots, as tools handle gating inferred from register enables better than gating logic written into the design (Clash mailing list, Using a Signal as a Clock, replies on clock gating).

The idle gates and the data-path restart are ordered so that each gated register sees the restart with its clock running:

* At a pass end the restart is asserted at once, and the gates close 16 clk_dsp cycles later, after the restart has reached the clk_adc side.
* When a pass is armed the gates open. The restart is released at the pass start, but not sooner than 4 clk_dsp cycles after the gates opened.
* The clk_adc gate enable and the clk_adc restart cross through synchronizers of equal length, so they keep this order.
* A clk_dsp reset opens the gates and starts the same 16-cycle hold, so that the restart it asserts reaches both sides with their clocks running. Unless a pass is armed, the gates close 16 clk_dsp cycles after the reset is released.

Crossings
~~~~~~~~~

clk_adc is asynchronous to both other clocks, and only clk_dsp exchanges signals with it.
Each such path passes a two-flop synchronizer or is held data qualified by one (Gray pointers, header queue, reset states, pass state and idle gate enable).
These paths get ``set_max_delay -ignore_clock_latency 8.0`` and ``set_false_path -hold``.
The delay bound keeps the bits of one Gray count or held word within one clock period of each other.
The hold check is cut because the clocks have no phase relation for it to use.

clk_cfg and clk_dsp are related, and their crossings are timed.
The AXI slave reaches the clk_dsp registers through one write port (request toggle, write flag, word address, 32-bit data) and one read port (response toggle, error flag, 32-bit data), registered on both sides.
The registers that the data path uses are all in clk_dsp.

Resets
~~~~~~

Each domain's reset is released through a ``drfe_reset_sync`` on that domain's clock.
In test mode the reset port drives the domain's registers directly.
Three reset states are carried into other domains:

* Each fast reset into the other fast domain, where it clears that side of the hand-over.
  Neither side leaves the restart before both fast domains are out of reset, and the aligner then hunts again.
* The clk_dsp reset into clk_cfg, taken from the output of the clk_dsp reset synchronizer.
  A second ``drfe_reset_sync`` on clk_cfg, asserted by it, clears the ready registers at once, so no handshake completes while it is asserted, and an access whose readies it withdrew returns to idle unanswered.
  A two-flop copy of the same state drives the access state, which completes an access that it has already accepted with SLVERR.
* The clk_cfg reset into clk_dsp.
  While it is asserted the register port copies the slave's request toggle without acting on it.

Across a reset of either side of the register port, the side that was reset takes over the other side's toggle values, so a toggle cleared by the reset is not read as a new request or response.
What each reset alone does at the ports, and the minimum length of each reset, are given in the interface specification (Resets).
The length is derived below.

Modes
~~~~~

The three modes (func, shift, capture) and the test protocol are given in the interface specification (Test modes).
Each mode has an SDC file in ``constraints/``, and each exception in them carries its reason as a comment.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - clock
     - external delay (ns)
     - left inside the block (ns)
   * - digitizer (``adc_*``)
     - west
     - clk_adc
     - input 3.75
     - 4.33
   * - station time (``sta_*``)
     - north
     - clk_dsp
     - input 4.2
     - 3.88
   * - samples (``out_*``)
     - east
     - clk_dsp
     - output 3.3
     - 4.78
   * - configuration (``s_axi_*``)
     - north
     - clk_cfg
     - input and output 9.2
     - 6.97
   * - test (``scan_*``, ``test_mode``)
     - north
     - scan_clk
     - input and output 16
     - 22.8

The last column is the period less the external delay and the setup uncertainty (3% of the period).
It must hold the port wire, the buffering and the port register's setup or clock-to-output.
Budgets count from the mean clock arrival at the registers, and the minimum input and output delays are 0.
Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF.
Each port has its register next to its pin.

Floorplan
---------

The outline is 1.6:1 with the long side west to east, sized for 54% utilization (synthesized standard cells plus macros, over the core).
With about 0.6 mm\ :sup:`2` of cells the core is about 2,180 x 1,360 um.
The outline was provisional until the first synthesis gave the real cell area, and it is fixed at RTL freeze (see the derivations).

::

                  north pins, 500 to 1,300 um: test, station time, AXI4-Lite
         +----------------------------------------------------------------------+
         | frame        reader and       AXI slave        |  event log          |
         | aligner      reconciler                        |  (pins south)       |
   adc_* |                                                +---------------------|
         |                                                 segment table 1,     |
         |                                                 pins south           |
         |  clk_adc root               clk_dsp root        segment table 0,     |
         |                                                 pins north           |
         |                                              +-----------------------|
         | +-----------------+   +-----------------+                            | out_*
         | | FB 2, pins north|   | FB 3, pins north|   sample window, Farrow    |
         | +-----------------+   +-----------------+   lanes, rotator, loop,    |
         |  channel (write and read registers)         output registers         |
         | +-----------------+   +-----------------+                            |
         | | FB 0, pins north|   | FB 1, pins north|                            |
         +----------------------------------------------------------------------+

* South-west: the four frame-buffer macros in their own orientation, mirrored so that every pin edge faces north, in two rows of two with a 60 um gap between the columns.
  The lower row's pins face the upper row's back across an 80 um channel that holds its write registers, read capture registers and hold delay cells.
  Supply stripes cover almost all of a frame buffer's Metal4, so no signal crosses one northwards, and the lower row's nets leave the channel east and through the gap between the columns.
* North-west: the frame aligner next to the digitizer pins (west edge, upper half), then the frame reader and reconciler.
* East edge, under the event log: the two segment tables as a facing pair, with the engine's read registers in the 60 um channel between them and a 60 um channel between the upper table and the log.
* North-east corner: the event log, pins facing south.
* North center: the AXI slave under its pins, near the log.
  No macro touches the north edge between 500 and 1,300 um.
* Center and south-east: sample window, Farrow lanes, rotator and loop, with the output registers at the middle of the east edge, below the segment tables.
* The clk_dsp root cells sit near the core center, fed from the north port.
  The clk_adc root sits between the aligner and the frame buffers' upper row.

Halos and channel widths are set from the first placement.
The plan had the frame buffers turned upright in two facing pairs with 80 um channels open to the north, and the segment tables on the south edge in the south-east.
Upright, the frame buffers' channels overflowed in global route (run grt-1, 49,468).
Unturned with the segment tables beside them (grt-2), the lower row's channel had only a 55 um way out, and global route left 5,365 overflow over the upper row, whose Metal4 the supply stripes fill.
Macros and pins are found by query in the floorplan scripts.
The west edge holds 35 pins, the east edge 33 and the north edge 194, which is one pin per 4.1 um over the 800 um kept free.

Power
-----

* Metal1 follow-pin rails and TopMetal1 vertical straps (2.2 um wide, 60 um pitch) over the whole core.
  The plan had Metal5 horizontal straps over the rows as well, but pdngen refuses Metal5 parallel to the Metal1 rails (PDN-0179), so the rails join the TopMetal1 straps directly.
* The segment tables and the log keep their Metal4 stripes north to south, and Metal5 straps over them cross those stripes.
* The frame buffers, unturned, are joined the same way.
  A macro turned upright would have west-east Metal4 stripes, parallel to Metal5, and the grid script joins such a macro to the TopMetal1 straps through Metal4 to TopMetal1 via stacks instead.
* Straps over macros are placed from each macro's orientation, found by query.
* Row pieces narrower than 65 um are removed, so that every row crosses a strap of each net.
* The supply pins are the TopMetal1 straps.
  TopMetal2 is not used, and signals route on Metal2 to Metal5.
* Static IR drop is at most 3% of the supply on each rail (36 mV at 1.2 V).

Verification plan
-----------------

A Python reference model in ``model/`` computes the output words, log entries and register values from the input stream, the tables and the register writes, as the interface specification defines them.
The self-checking testbench in ``tb/`` is written from the specification by someone other than the RTL's author.
It compares the block with the model word by word.
The bench runs, twelve in all and under 40 s together, are:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - stimulus
     - pass condition
   * - ``workload``
     - at least 32 frames at full rate, clk_adc 1e-4 fast, random clock phase
     - prints ``FIGURE samples_per_cycle`` of at least 1.98, no overflow and no fill, the aligner always finds 1,016 free words at a header end, full-load activity written
   * - ``idle``
     - clocks running, no pass armed, register reads
     - no edge on the gated branches, idle activity written
   * - ``loop_latency``
     - phase step in the input, placed mid-frame so that no output gap falls between the step and its correction
     - prints ``FIGURE loop_latency_cycles`` of at most 12, and the same run with both gains at zero shows no correction and fails
   * - ``resets``
     - each reset alone and all together at the minimum length, in mid-traffic, from random states, at each pointer value, in each cycle of a pointer change and of an AXI access
     - later frames match the model, accepted accesses all complete, nothing is accepted during a reset, an access in the first cycle after each release completes
   * - ``missing_frames``
     - 1, 2 and 4 missing frames in a row at both Doppler extremes, and pauses of 393 to 1,010 cycles before frame 0 after seconds of 117,187 and 117,188 frames, before frame 117,187 and inside a second
     - that many fills, no overflow, all later frames delivered, and a delayed frame after its fill dropped as late
   * - ``long_dropout``
     - 80 and 200 missing frames at both Doppler extremes
     - one fill per missing frame, no overflow after the dropout
   * - ``sync_loss``
     - loss of sync and reacquisition, headers reading 1,024, ``adc_valid`` gaps of 63 and 64 cycles inside a payload
     - sync within two frames, 1,024 rejected, a cut frame padded with zeros, the next frame read from its first word
   * - ``corrupt_headers``
     - flipped seconds and frame-number bits, late and duplicate frames, a step back in seconds
     - at most one fill per frame time, corrupt and late frames logged, the new numbering taken at its second frame
   * - ``boundaries``
     - seconds of 117,187 and 117,188 frames with and without their last frame, a 1 PPS edge, a time-tag wrap, a table swap at a pass start
     - no fill where nothing is missing, one where one frame is, all log fields read back over AXI4-Lite
   * - ``pass_idle_pass``
     - passes ended mid-frame by STOP and by a zero-length segment, idle, a new pass, passes of 11 and 12 pairs
     - the new pass starts from an empty buffer, a new hunt and an unset expected index, the passes of 11 and 12 pairs deliver none and one
   * - ``axi_collisions``
     - each request pair of the interface specification's collision table, invalid addresses
     - the stated outcome of each pair, SLVERR on invalid addresses
   * - ``doppler_ramp``
     - delay ramp at 1e-4 each way across several fraction wraps, an impulse at fraction 0, full-scale taps in every sign pattern at fractions 0 and 1,023, phase ramps of an eighth turn per pair
     - output equal to the model sample by sample

Sign-off is the installed ``signoff`` command, configured in ``signoff/drfe.toml``.
The project's checks cover the rest:

* clock controller simulation, with ``scan_en`` and ``test_mode`` edges swept over at least 16 phases of each fast clock (exactly two full pulses per capture, no other edge),
* scan shift simulation through all chains from the reset state,
* a four-state (Icarus) simulation in which no control output is unknown after reset,
* the count of SCE pins not driven by ``scan_en`` (zero) in the floorplan and scan check in CI, which also holds utilization, keep-outs, pin sides, macro orientation, chains and routing layers to this document,
* ``check_power_grid`` after the grid stage,
* the idle power ratio from the ``idle`` and ``workload`` activity (at most 15% of full load),
* clock insertion, skew and clock-pin slew per domain and mode, and TopMetal2 spacing, measured on the final layout.

The review findings and the run or check that covers each are listed in the `design review <design_review.rst>`__.

Derivations
-----------

Macro area
~~~~~~~~~~

* Frame buffers: 4 x 685.49 x 219.77 = 4 x 150,650.14 = 602,600.55 um\ :sup:`2`
* Segment tables: 2 x 784.48 x 191.34 = 2 x 150,102.40 = 300,204.81 um\ :sup:`2`
* Event log: 784.48 x 118.78 = 93,180.53 um\ :sup:`2`

The sum is 995,985.89 um\ :sup:`2`, so 995,986 um\ :sup:`2` (0.996 mm\ :sup:`2`).

Core outline
~~~~~~~~~~~~

With about 0.6 mm\ :sup:`2` of standard cells (31,200 cells at about 19 um\ :sup:`2` on average) the core needs (0.996 + 0.6) / 0.54 = 2.956 mm\ :sup:`2`.
At 1.6:1 the width is sqrt(2.956 x 1.6) = 2.175 mm and the height 2.175 / 1.6 = 1.359 mm.
Rounded to 2,180 x 1,360 um the core is 2.965 mm\ :sup:`2` and the utilization 53.8%.
The 1,200 delay cells added at layout (about 0.02 mm\ :sup:`2`) are not counted.
The cell area was an estimate.
The first synthesis at ``TAPS`` = 4 gave 671,896 um\ :sup:`2` of cells, and the floorplan stage computed the outline from it: a core of 2,231.04 x 1,383.48 um in a die of 2,251.20 x 1,406.16 um (aspect 1.601) at 54.04% utilization.
That outline is now fixed, and an RTL change moves the utilization instead of the die.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 3ee23c4, the last change to ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

The freeze was reopened for the two-stage branch sums of the Farrow lanes.
Sign-off run signoff-3 (layout final-5, commit 3aa2ae6) found 171 setup endpoints failing at the slow corner with maximum RC, the worst at -0.702 ns, on paths from ``offset_tap`` to ``branch2``, the one-cycle adder tree of each branch filter.
The fraction products (``mu`` to ``h2_low``) missed by up to -0.66 ns, as each fraction register drove its multiplies through a chain of four weak fan-out buffers.
The change is described under Farrow lanes, and the design review lists the findings of its review.
The table gives the outline fixed at the freeze, the goal for layout, with the synthesized area and utilization of commit 3ee23c4 and of commit 9edc3ce, after the change.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, synthesized (ABC buffers removed, tie cells added), 3ee23c4 / 9edc3ce
     - 671,896 / 704,475 um\ :sup:`2`
   * - macro area (seven SRAMs)
     - 995,986 um\ :sup:`2`
   * - utilization at the floorplan, 3ee23c4 / 9edc3ce
     - 54.04% / 55.09%
   * - core
     - 2,231.04 x 1,383.48 um
   * - die (core plus 10.08 um and 11.34 um margins)
     - 2,251.20 x 1,406.16 um, aspect 1.601
   * - die area
     - 3,165,547 um\ :sup:`2`

Frame index and log
~~~~~~~~~~~~~~~~~~~

The seconds field has 30 bits, so ``s * 117188 + f`` stays below 2^30 x 117,188 = 1.26e14, which is under 2^47 and fits the 48-bit index.
The log's 32-bit time tag wraps every 2^32 / 120 MHz = 35.8 s, and the 17-bit frame number holds up to 131,071, above the largest frame number 117,187.

Frame buffer and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is 1,024 words, 8 of header and 1,016 of payload.
The reader spends one clk_dsp cycle per payload word and about 5 cycles from the take of a header to its first word, so it is busy about 1,021 of every 1,024 cycles.
With clk_adc 1e-4 fast a frame arrives every 1,024 x (1 - 1e-4) = 1,023.9 clk_dsp cycles, so Doppler takes 0.1 cycle per frame and about 2.9 spare cycles per frame remain.
The pointer crossing (two synchronizer flops and the Gray register, 3 to 4 cycles) adds a fixed delay, so in steady state the reader trails the writer by a few words.

The buffer holds 2,048 words, two payloads and 16 words.
A frame is written only if 1,016 words are free at the end of its header.
If the reader starts a frame ``L`` cycles after its header end, it has read 1,024 - ``L`` words of it by the next header end, while all 1,016 have been written.
The buffer then holds ``L`` - 8 words, and the next frame fits while ``L`` - 8 <= 2,048 - 1,016, that is ``L`` <= 1,040 cycles.
At that lag at most two headers wait in the queue, which has four entries.
Each later frame gives back about 2.9 cycles of lag.

At full rate the output carries 1,016 pairs per 1,024 clk_dsp cycles, 2 x 1,016 / 1,024 = 1.984 samples per cycle (1.9846 with clk_adc 1e-4 fast, 1.9842 with it 1e-4 slow).
Against the target of 1.98 the difference is 0.0044 samples per cycle.
Over the workload's 32 frames (32,768 cycles) that is 143 samples, or 72 cycles, for pipeline fill at the edges of the measurement window.

Fill timer
~~~~~~~~~~

The fill for the ``n``-th missing frame after a received header comes ``1024 n + 16 + (7 n >> 6)`` cycles after that header was taken from the queue.
In steady state the reader is free when a header reaches the queue and takes it in that cycle.
The missing frame's header would then have been taken ``1024 n`` cycles after it, give or take 0.1 ``n`` cycles of Doppler drift.

* With clk_adc 1e-4 slow, frames arrive late by 0.1 ``n``.
  The fill still comes 16 + 7 ``n``/64 - 0.1 ``n`` cycles after the frame's time, at least 15.1 cycles (at ``n`` = 9), and the margin grows by about 0.007 cycle per frame.
  That covers the crossing jitter of the header queue (one or two cycles), so a frame that is only late by drift is not filled as missing.
* With clk_adc 1e-4 fast, frames arrive early by 0.1 ``n``.
  After ``n`` missing frames the last fill ends at ``1024 n + 16 + 7 n/64 + 1016`` cycles, and the next real header reaches the queue at 1,024 (``n`` + 1) - 0.1 (``n`` + 1).
  The reader starts that frame 8 + 7 ``n``/64 + 0.1 (``n`` + 1) cycles late, plus about 4 cycles of crossing and 5 from the take to its first word.
  This lag is 33 cycles after 80 missing frames and 58 after 200.

The last fill must be due before the next real header reaches the queue, since a fill waits while a header does.
At the fast extreme that holds while 16 + 7 ``n``/64 < 1,024 - 0.1 (``n`` + 1), which is for dropouts of up to 4,750 frames (40.5 ms).
The lag is then at most about 1,010 cycles, within the buffer's 1,040.
After a longer dropout the header comes first and finds one frame still unfilled, so that frame is dropped as corrupt (rule 4) and the next is re-based (rule 2).
That header has ``d = 1``, as does the first header after a fill numbered 117,187 in a second of 117,187 frames, so rule 1 takes the second kind only after fewer than 4,608 fills, which no lag leaves.
A dropout of 4,608 frames or more that holds frames 0 and 1 of the second after a second of 117,187 frames therefore costs the first frame after it at either extreme.
From about 4,900 frames the lag also passes the buffer's slack, and frames after the dropout overflow until it has been given back.
The slope of 7/64 cycle per frame lies just above the drift of 0.1 cycle per frame, which keeps the margin at the slow extreme and leaves the most room at the fast one.
The fills of one dropout do not accumulate lag, because each is timed from the take of the last received header and not from the fill before it.
A header that waited in the queue moves its fills later by its wait, so the lag left from one dropout adds to that of the next until it has been given back.

After a fill, a header is early when it reaches the queue less than ``1024 n - 4 - (7 n >> 6)`` cycles after the last header taken did (interface specification, Fills).
Both times are taken at the queue, so the reader's lag after a dropout and the wait of either header leave the bound where it is.
A frame in its own time reaches the queue ``1024 n`` cycles after the last header, give or take 0.1 ``n`` cycles of drift and one or two of crossing jitter.
At the fast extreme it stays at least 1.1 cycles clear of the bound (at ``n`` = 9, where ``7 n >> 6`` is still 0), and the margin grows by about 0.009 cycle per frame.
A frame delayed by a pause of ``P`` cycles after one fill reaches the queue ``1024 + P`` cycles after the last header, and is early for ``P`` up to about 1,019 cycles.
From there until its fill is due, at about ``P`` = 1,040, it is delivered as the frame of that time.

The frame buffer counts each queue entry's wait from the cycle in which clk_dsp first sees it, in 12 bits that hold at 4,095.
A header's wait is the reader's lag, which stays within the buffer's slack of about 1,040 cycles up to a dropout of about 4,900 frames, so only a lag that overflows the buffer can make the count hold.
The reconciler keeps the wait of the last header taken, and at the take of a header after a fill compares ``remaining + wait - last wait`` with ``20 + 2 (7 n >> 6)``, where ``remaining = 1024 n + 16 + (7 n >> 6) - T - 1`` is the timer's difference.
It counts ``7 n >> 6`` in a register of its own.

Reset minimum length
~~~~~~~~~~~~~~~~~~~~

A reset must last until each domain that depends on it has seen it and acted on it.
The longest chains are:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - ns
   * - a fast reset seen on the other fast side (two-flop synchronizer and phase)
     - 3 of that clock
     - 25
   * - that side clears its pointer and header queue
     - 1
     - 8
   * - the cleared pointer crosses back
     - 3
     - 25
   * - hand-over chain in total
     - 7 fast cycles
     - 58
   * - the clk_dsp reset seen in clk_cfg
     - 3 clk_cfg
     - 50
   * - the slave answers a cut access with SLVERR
     - 2 clk_cfg
     - 33
   * - register port chain in total
     - 5 clk_cfg cycles
     - 83

The clk_cfg reset reaches clk_dsp in 3 clk_dsp cycles (25 ns).
We set the minimum to 16 clk_cfg cycles (267 ns, 32 fast cycles), about three times the longest chain, with all three clocks running.
The margin also covers a reset that begins while a pointer change is still in its synchronizer.

SRAM read setup
~~~~~~~~~~~~~~~

At the slow corner with the lightest load the kit's models give a read access of 6.56 ns (2P 512x32) and 6.42 ns (1P 512x64), against the 8.333 ns period.
The register at the macro pins adds about 0.01 ns of load.

.. list-table::
   :header-rows: 1

   * - term (ns)
     - 2P 512x32
     - 1P 512x64
   * - period
     - 8.333
     - 8.333
   * - read access at the slow corner
     - 6.57
     - 6.43
   * - 5% OCV on the access
     - 0.33
     - 0.32
   * - setup uncertainty (3%)
     - 0.25
     - 0.25
   * - capture register setup
     - 0.20
     - 0.20
   * - pin to register wire
     - 0.05
     - 0.05
   * - slack with balanced clocks
     - 0.93
     - 1.08

The log macro reads in 5.16 ns and keeps about 2.4 ns.
No logic fits in these paths, so the read data goes straight into a register at the pins.
If the macro clock arrived at the far end of the 0.6 ns skew window after its register's, 0.33 ns would remain on the frame buffers.

SRAM input hold
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - term (ns)
     - data, slow
     - address, slow
     - fast
   * - hold requirement at the macro
     - 1.03
     - 0.85
     - 0.40
   * - hold uncertainty
     - 0.05
     - 0.05
     - 0.05
   * - launch clock-to-output
     - 0.38
     - 0.38
     - 0.15
   * - slack without delay cells
     - -0.70
     - -0.52
     - -0.30
   * - two ``sg13g2_dlygate4sd3_1``
     - 1.1
     - 1.1
     - 0.5
   * - 5% OCV on the launch path and delay cells
     - 0.07
     - 0.07
     - 0.03
   * - slack with them
     - 0.33
     - 0.51
     - 0.17

Advancing the macro clock by 0.3 ns would still leave about -0.4 ns at the slow corner, and the advance cannot grow inside the 0.6 ns skew window.
So the macro clocks are balanced, and the delay goes into the data.
The seven macros have about 440 switching inputs (bit masks, ``*_DLY`` and unused write ports are constant), so about 900 delay cells go into the channels.
At the slow corner the two cells add 1.1 ns to paths that start at a register in the channel, and the macro's address and data setup is negative, so setup is not at risk.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is at most 2.7 ns on clk_dsp and clk_adc at the slow corner in all modes, to match the neighboring blocks.
With one cell in six a register, clk_dsp has about 5,000 sinks.
At the fanout limit of 8, which applies to clock buffers too, four levels reach 4,096 sinks, so the tree needs five.
Our estimate at the slow corner, from the library's delays at light load, is:

.. list-table::
   :header-rows: 1

   * - stage
     - ns
   * - port and input wire
     - 0.10
   * - controller gate
     - 0.30
   * - scan mux
     - 0.35
   * - idle gate
     - 0.30
   * - five levels, one of them an inferred enable gate
     - 1.35
   * - wire from the core center to the farthest sinks
     - 0.15
   * - total
     - 2.55

That leaves 0.15 ns, so the three root cells sit together at the core center and the upper levels use strong buffers.
clk_adc has about 500 sinks and three levels, about 2.0 ns.
Skew is at most 0.6 ns per domain over all sinks, the macro clock pins included.
clk_cfg's mean arrival is kept within 0.3 ns of clk_dsp's.

Loop latency
~~~~~~~~~~~~

The loop must close within 12 clk_dsp cycles, from a sample entering the rotator to the first sample rotated by the phase that it produced.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - rotator (8-bit multiplies, sum, rounding and saturation)
     - 3
   * - phase detector (sign products and sum)
     - 3
   * - loop filter (gain multiplies and integrator)
     - 2
   * - NCO and phasor lookup
     - 3
   * - spare
     - 1
   * - total
     - 12

The first eleven cycles are the 11 pairs of the interface specification.
With the output running without gaps the bench sees 11 cycles at ``out_data``.
The spare cycle can take one more register where placement needs it.

Hold at the clk_cfg and clk_dsp crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_cfg and clk_dsp enter at separate ports, so the crossing gets no common-path credit and the 5% derate falls on both whole insertions.
At 2.7 ns that is 0.135 ns on each side, 0.27 ns in all.
With up to 0.3 ns between the mean arrivals and the hold uncertainty of 0.05 ns, the data must cover 0.62 ns before local skew.
The launch register's clock-to-output (0.15 ns) and the capture register's negative hold requirement (-0.14 ns) at the fast corner cover 0.29 ns of it.
With local skew of 0 to 0.6 ns on top, each crossing bit needs about 0.3 to 0.9 ns of added delay, which is one to three ``sg13g2_dlygate4sd3_1`` at that corner.
The crossing has about 80 bits (44 towards clk_dsp, 34 back, and the two reset states), so we budget about 300 delay cells.
The added delay is at most about 2.5 ns at the slow corner, well inside the 8.333 ns from a clk_cfg edge to the next clk_dsp edge.
