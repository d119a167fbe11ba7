Mutants
=======

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 85% and 70% of them.
Runs are ``signoff run signoff/drfe.toml --only lock,design,bench,mutants``; the clean-clone run of commit 3fdbb76 is the one quoted.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - first bench (commit 3ee23c4)
     - 21 of 30 (70%)
     - passed
   * - after the survivors' tests (commit 73046d5, run at 3fdbb76)
     - 25 of 30 (83%)
     - 16 of 20 (80%)

The first draw left nine survivors.
We gave the bench four better tests, all in existing runs.

* ``corrupt_headers`` re-bases to second 2345757, so the expected index crosses the carry between its two 24-bit halves and the jump target has bit 38 set (``drfe_timetag.sv`` lines 267, 285 and 295).
* ``doppler_ramp`` offsets the second pass's phases by 0x7FD4ED90, which puts an odd phase 67 units below a phasor step, where only the low bits of the loop frequency move it (``drfe_nco.sv`` line 60).
* ``idle`` runs a capture sequence with ``scan_clk`` held low and sends 1 PPS pulses only while no fast-clock pulse is allowed. PPS_TIME must read back unchanged, which fails on any extra pulse (``drfe_clock_controller.sv`` line 41).

Five survivors remain, and we found no port at which they show:

* ``drfe_registers.sv`` lines 278 and 279 (gate-hold counter). Both keep the idle gates open longer. Every gated register is held in the data-path restart while idle, so only power and the release cycle at the next pass start change, and the interface leaves that latency open.
* ``drfe_clock_root.sv`` line 67 (``test_mode_sync`` in the clk_adc idle-gate enable). It opens the clk_adc gate while idle, when the clk_adc data path is held in restart.
* ``drfe_loop_filter.sv`` line 34 (``proportional_delay`` without its reset). After ``dsp_rst_n`` the restart is asserted with the gate open, so the register clears on the first edge, before any pair advances.
* ``drfe_frame_buffer.sv`` line 158 (``queue_write`` without its reset). The clk_adc restart is asserted out of reset and clears it on the first clk_adc edge, and no header is pushed before that.

The prover timed out on these rather than proving them equal, so they count as survivors.
The item stays in ``signoff/pending`` with its figure.
Four of the control set survive: the same ``test_mode_sync`` term, ``drfe_timetag.sv`` line 385 (the three-stage request delay, which empties by itself during any restart longer than three cycles), ``drfe_poly_engine.sv`` line 185 (``bank_full`` inverted) and ``drfe_registers.sv`` line 130 (``request_toggle_second`` stuck at 0).
We have not examined the last two yet, and the second of them is a weakness to explain: every register access still completes with it.
