Mutants
=======

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 and 14 of them.
The first two rows are ``signoff run signoff/drfe.toml --only lock,design,bench,mutants``, the second from a clean clone of commit 3fdbb76; function-3 added coverage, and signoff-2 and signoff-3 gave the same counts as function-3.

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
   * - with the gating bench (run function-3 at 2f615f0; the same in signoff-3)
     - 28 of 30 (93%)
     - 18 of 20 (90%)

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

The prover timed out on these rather than proving them equal, so they counted as survivors.

Gating bench
------------

The main bench runs on both netlists as well, so it stays at the ports.
A second bench of the same top, ``tests/drfe_gating_tb.sv``, is listed under ``[[extra_bench]]`` in ``signoff/drfe.toml``.
The mutants check builds it against a flattened netlist in which only kit cells and macros keep their names, so it binds a probe (``tests/drfe_gating_probe.sv``) to every ``sg13g2_slgcp_1``.
The probe finds the four root gates by instance name, counts the edges on their gated clocks and reads their enables.
Its one run (``+test=gating``) takes 0.2 s and checks what the specification's clock roots section and the interface's passes and test-mode sections state:

* after power-up, each pass, a STOP and a table load, no edge reaches either data-path branch in a 600-cycle idle window, and both idle gate enables read 0;
* the clk_dsp gate's last edge after a STOP comes at least 16 cycles after the write is accepted and at most 17 after its response (20.0 and 10.0 on the RTL);
* the capture sequence gives exactly two pulses through each idle gate, and shifting gives the pulses of ``scan_clk``;
* two passes over the same table, gains and stream give the same output pairs.

It catches mutants 10 and 28 (gate-hold counter), 20 and 96 (``test_mode_sync`` in the clk_adc idle-gate enable) and 105 (``bank_full`` inverted in the polynomial engine).
Each of its other checks fails on a hand-made change to a copy of the RTL: ``tests/cases/gating_bench/`` holds the changes (patches against ``rtl/``, the five mutants among them), and ``make gating-bench-bad`` applies each one, builds the bench with Verilator and the kit's cell and SRAM models, and requires BENCH FAIL.
When the targets were added, all 15 failed as they should and ``make gating-bench`` passed on the RTL; both run in ``make signoff`` with the other own checks.
An extra bench does not count at a release, where the main bench alone gives 25 of 30 and 16 of 20.

Two survivors of the whole draw remain, within its bar of 26:

* ``drfe_loop_filter.sv`` line 34 (``proportional_delay``) and ``drfe_frame_buffer.sv`` line 158 (``queue_write``), each without its reset.
  The interface requires both resets, but the restart that a reset asserts clears both registers on the first clock edge, before anything reads them, and the flattened netlist keeps no register name for a probe.

Two of the control draw remain: ``drfe_timetag.sv`` line 385 (the three-stage request delay empties itself within any restart, which lasts longer than three cycles) and ``drfe_registers.sv`` line 130 (``request_toggle_second`` stuck at 0, which takes a new request after two matching captures instead of three).
Both are readings of the RTL that were not simulated.

The bench also found two statements in the documents that the RTL does not bear out, and both documents were corrected: a clk_dsp reset opens the idle gates and starts the 16-cycle hold, rather than closing them (specification, clock roots), and a few fast-clock pulses pass the idle gates when ``test_mode`` rises (integration, test mode).
