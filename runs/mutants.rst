Mutants
=======

The mutants check draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 and 14 of them.
The first two rows are ``signoff run signoff/drfe.toml --only lock,design,bench,mutants``, the second from a clean clone of commit 3fdbb76; function-3 added coverage, and signoff-2 and signoff-3 gave the same counts as function-3.
The last two rows are the same run on copies of the project at 23184ce whose ``signoff/drfe.toml`` has no ``[[extra_bench]]``, so they count the main bench alone.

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
   * - main bench alone, before the repeated passes (23184ce, ``/var/cache/drfe-mut/out0``)
     - 25 of 30 (83%)
     - 16 of 20 (80%)
   * - main bench alone, with the repeated passes in the idle run (``/var/cache/drfe-mut/out2``)
     - 25 of 30 (83%)
     - 17 of 20 (85%)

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
An extra bench does not count at a release, where the main bench alone gives 25 of 30 and 17 of 20.

Two survivors of the whole draw remain, within its bar of 26:

* ``drfe_loop_filter.sv`` line 34 (``proportional_delay``) and ``drfe_frame_buffer.sv`` line 158 (``queue_write``), each without its reset.
  The interface requires both resets, but the restart that a reset asserts clears both registers on the first clock edge, before anything reads them, and the flattened netlist keeps no register name for a probe.
  Each was also made by hand in a copy of the RTL (the register's reset branch taken out), and the main bench passed all twelve runs on each copy.
  A copy of the bench that printed both registers showed them non-zero at several resets inside ``resets`` and ``resets_all`` (``proportional_delay`` from -1000 to 2040, ``queue_write`` at 2 and 3 against a depth of 4) and zero at their first use after each release, so no run at the ports can tell these mutants from the RTL.
  The sign-off's equivalence proof ran out of its 20 s of CPU on both (empty proof logs), so they stay survivors (``signoff run --only mutants`` at ada3881: 28 of 30 and 18 of 20, 25 and 17 by the main bench alone).

Two of the control draw remain: ``drfe_timetag.sv`` line 385 (the three-stage request delay empties itself within any restart, which lasts longer than three cycles) and ``drfe_registers.sv`` line 130 (``request_toggle_second`` stuck at 0, which takes a new request after two matching captures instead of three).
Both are readings of the RTL that were not simulated.

The bench also found two statements in the documents that the RTL does not bear out, and both documents were corrected: a clk_dsp reset opens the idle gates and starts the 16-cycle hold, rather than closing them (specification, clock roots), and a few fast-clock pulses pass the idle gates when ``test_mode`` rises (integration, test mode).

Repeated passes in the main bench
---------------------------------

The idle run has no pass in its script, so the bench adds two of its own after the script's last step.
It resets all three domains, writes 0x0102 to LOOP_GAIN, loads the gating bench's table (segments of 600 and 400 pairs, then the closing segment) and arms a pass with ARM_TIME at 0.
Five frames follow, with payloads from a hash of the frame and word number, and the pass ends at the closing segment.
The table is then loaded again and the pass repeated with the same frames.
Both passes must reach the running state, the first must give at least 900 pairs, and the two must give the same pairs.
All of it is read at ``out_data``, ``out_valid`` and the AXI4-Lite port.

This catches mutant 105 (``bank_full`` inverted in the polynomial engine), as the gating bench does.
With that change the first segment is loaded a cycle before its last word arrives, so the second pass starts from the third phase difference that the closing segment left behind, and pair 3 is the first to differ.
Only pairs are counted, so the check does not depend on the pipeline depth: on the RTL with one more Farrow stage each pass gave 989 pairs, against 990 before, and the run passed.
The idle run now ends at 206 us instead of 105 us, and the twelve runs took 13.0 s together on the RTL.
The gatesim check also passed every run on the synthesized and final netlists then in ``build/flow``, from all four starts (``/var/cache/drfe-mut/out3``).

Each new check was seen to fail on a change in ``tests/cases/gating_bench/``, applied to a copy of the RTL and run as ``+test=idle`` on a Verilator build with the kit's cell and SRAM models.
The script part of the idle run passed on all four changes, so each failure came from the new check.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``no_arm.diff``
     - bench pass 0 never ran
   * - ``no_output.diff``
     - bench pass 0 gave 0 pairs, fewer than 900
   * - ``mutant_105.diff``
     - a pair differs between the two passes
   * - ``no_end.diff``
     - the watchdog ends the wait for the idle state

Idle gates and the main bench
-----------------------------

The gating bench's checks were also tried inside the main bench's idle run, with its probe bound to every ``sg13g2_slgcp_1`` from ``tb/drfe_tb.sv``.
That bench caught 28 of 30 and 18 of 20 on its own (mutants 10, 20, 28, 96 and 105, all in the idle run), and every run passed on the RTL (run folder ``/var/cache/drfe-mut/out1``).
The design check failed it, however, with ``bench/inside: 1 places where the bench reaches inside the design: tb/drfe_tb.sv:211 bind sg13g2_slgcp_1``.
The main bench may not reach inside ``dut``, so the probe stays in the gating bench.

Mutants 10, 20, 28 and 96 change only when the idle gates close or open, and every gated register is held in the data-path restart whenever they differ.
No port shows them, so the main bench alone stays one short of the release bar of 26 in the draw over all modules.
The control draw meets its bar of 14 with 17.

Issue 20's RTL
--------------

The RTL of issue 20 changed the draw, and signoff-12 drew mutants on its new lines: ``u_axi_slave.accepted`` inverted (caught by the idle run), the output of the new clk_cfg reset synchronizer ``u_dsp_running`` stuck at 1 (caught by the resets run's ready check), ``s_axi_awready`` stuck at 0 and the header queue's entry select inverted (both caught).
The main bench gained three checks with the issue (out_data held between pairs, no AXI ready in a clk_dsp reset, the pass counters at a STOP-and-ARM start).

.. list-table::
   :header-rows: 1

   * - run
     - all modules, main bench alone
     - control, main bench alone
     - with the gating bench
     - set aside by rule
   * - func-20 (working tree, ``signoff run --only lock,design,bench,coverage,mutants``)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 17 of 20 (85.0%)
     - pass
     - 11, 18
   * - signoff-12 (final-19, 7348183)
     - 26 of 30 (86.7%); survivor 31
     - 17 of 20 (85.0%); survivors 98 and 100
     - pass
     - 11, 18, 29

In signoff-12 the sign-off set mutant 29 (``u_loop_filter.proportional_delay`` never reset) aside by rule and drew another, which the main bench caught, so the release bar of 26 was met.
In func-20, on the same RTL, it stayed a survivor.
The set-aside analysis may not finish on a design of this size, so the bar at a release depends on that analysis and not on the bench.

Issue 24's RTL
--------------

signoff-14 (final-20, 4f2830d) drew on the reconciler's new lines, among them ``rule_first || rule_next || rule_jump`` stuck at 0 (caught by the idle run) and mutant 92, the clear of the spare fill after 4,608 fills stuck at 0.

.. list-table::
   :header-rows: 1

   * - run
     - all modules, main bench alone
     - control, main bench alone
     - with the gating bench
     - set aside by rule
   * - signoff-14 (final-20, 4f2830d)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 16 of 20 (80.0%); survivors 92, 99 and 101
     - pass (28 of 30 and 17 of 20)
     - 11, 18
   * - func-24 (835df26 on final-20's netlists, ``signoff run --only lock,design,bench,coverage,mutants,gatesim -j 12``)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 17 of 20 (85.0%); survivors 99 and 101; 92 caught by long_dropout
     - pass (28 of 30 and 18 of 20)
     - 11, 18

Mutant 92 keeps the spare fill until the next delivery, so after a dropout of 4,608 frames or more across the end of a 117,187-frame second, or a lagging fill timer across the end of a 117,188-frame second, the frame after the one replaced by zeros is delivered unflagged instead of re-based.
The main bench has no dropout of that length.
``make dropout-limit`` was run by hand on a copy of the RTL with that change: runs fast-117188-lag and slow-117187-4608 failed (FRAME_COUNT 0 late frames against 1, ERROR_COUNT 1 corrupt against 2), and the other six passed.
The own bench is not part of the mutants check, so the mutant stood as a survivor in signoff-14.
The main bench's long_dropout run then gained a third pass (aaa0219): 4,608 missing frames from frame 0 of a second that follows a 117,187-frame second, with clk_adc 1e-4 slow at the frame after the dropout, and expectations from the specification (the spare fill in the log, the first frame after the dropout zeros and corrupt, the next re-based, FRAME_COUNT and ERROR_COUNT).
It fails on a copy of the RTL with mutant 92's change (``read of 0x040 gave 0x00001200, expected 0x00011200``), and func-24 caught the mutant with it.
The run's vectors now leave out the model's slowest timing setting (take 3 and turn 7 cycles a unit), under which the model's fills come every 1,025 cycles and lag about four frames after 4,600 of them; its first two passes are therefore checked against five model timings in place of six.
The whole bench took 40 s in func-24 (18 s before), long_dropout about 20 s of it, and gatesim 1,408 s (433 s in signoff-14), long_dropout's final-netlist runs most of it.

Issue 27's RTL
--------------

Issue 27 added the early mark and its slack counter to the reconciler and made rule 4's zeros at index 117,187 set the spare fill.
The draws of func-27 (the RTL at 35f9ea7) and signoff-15 (final-21's netlists at 6876438) gave the same counts and the same survivors as func-24.

.. list-table::
   :header-rows: 1

   * - run
     - all modules, main bench alone
     - control, main bench alone
     - with the gating bench
     - set aside by rule
   * - func-27 (35f9ea7, ``signoff run --only lock,design,bench,coverage,mutants -j 3``)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 17 of 20 (85.0%); survivors 99 and 101
     - pass
     - 11, 18
   * - signoff-15 (final-21, 6876438)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 17 of 20 (85.0%); survivors 99 and 101
     - pass
     - 11, 18

Both runs drew the same mutants (each run's mutants.csv, compared line by line), and none of them falls on the new lines, so no mutant measured the bench's new cases.
The early bound's slack term has a bad case of its own instead: ``make dropout-limit-slack-bad`` applies ``tests/cases/frames/no_early_slack.diff`` (the bound at 128 cycles without the slack) and must see the fast run of 4,500 missing frames that end with frame 117,187 of a 117,188-frame second fail, which it does (frame 0 logged late).

Issue 31's RTL
--------------

Issue 31 added a 12-bit wait counter to each header queue entry of the frame buffer and the wait of the last header taken to the time tags unit.
func-35 (``make ci`` on f7744f7) and signoff-16 (final-22's netlists at f7744f7) drew the same mutants as func-27 and gave the same verdicts as each other (each run's mutants.csv, compared line by line).

.. list-table::
   :header-rows: 1

   * - run
     - all modules, main bench alone
     - control, main bench alone
     - with the gating bench
     - set aside by rule
   * - func-35 (f7744f7, ``make ci THREADS=6``)
     - 26 of 30 (86.7%); survivor 31
     - 17 of 20 (85.0%); survivors 99 and 101
     - pass
     - 11, 18, 29
   * - signoff-16 (final-22, f7744f7)
     - 26 of 30 (86.7%); survivor 31
     - 17 of 20 (85.0%); survivors 99 and 101
     - pass
     - 11, 18, 29

Mutant 29 (``u_loop_filter.proportional_delay`` never reset), a survivor in func-27 and signoff-15, was set aside by the sign-off's rule in both runs, with the same version of ``signoff`` (1.6d), and replaced by a mutant that the benches caught; that brings the main bench alone to 26 of 30, the release bar.
Why the rule decided mutant 29 in these runs and not in func-27 was not established; the sign-off's documentation says that this analysis may not finish on a large design, and the mutant then stays a survivor.
None of the drawn mutants falls on issue 31's new lines; the new behaviour has its own bad cases (``make queue-wait-bad``, ``make dropout-limit-slack-bad``, ``make dropout-limit-gates-bad``).

A read held behind half a write
-------------------------------

In ``rtl/drfe_axi_slave.sv`` line 117, ``!(s_axi_awvalid && s_axi_wvalid)`` in the ``arready`` term changed to ``!(s_axi_awvalid || s_axi_wvalid)`` holds a read back while only a write's address or only its data is presented.
No drawn mutant fell there, and every bench run passed on it at 8e41e7e, because the bench presented a write's address and data together in every access.
The interface specification now says that a write waits only when both halves are presented, and that a read beside one half is accepted and answered.
The idle run checks this in four cases (the address alone and the data alone, reading back the written register and reading ID), each with no half accepted alone and the write accepted whole once its other half comes.

``make bench-bad`` builds the main bench with Verilator on the RTL and on a copy with ``tests/cases/bench/read_behind_half_write.diff`` applied, and the idle run must pass on the first and fail on the second.
Before the new cases it failed (``the idle run did not fail with its verdict``); with them the changed RTL gives four errors of this kind:

.. code-block:: text

   ERROR at 13539.792 ns (cycle 1624): read of 0x014 beside a write address alone (write to 0x014) not accepted within 400 clk_cfg cycles: a write waits only when both its address and its data are presented
   BENCH FAIL (4 errors)
   read_behind_half_write: the idle run fails as it should

The mutants check drew again on the new bench.

.. list-table::
   :header-rows: 1

   * - run
     - all modules, main bench alone
     - control, main bench alone
     - with the gating bench
     - set aside by rule
   * - func-36 (2eeb899, ``make ci THREADS=3`` on cores 12 to 14 beside the flow)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 17 of 20 (85.0%); survivors 99 and 101
     - 28 of 30 and 18 of 20, pass
     - 11, 18
   * - ``.ci/run`` on a clean clone of 2eeb899 with an empty HOME (``make ci``, 8 threads on cores 12 to 14)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 17 of 20 (85.0%); survivors 99 and 101
     - 28 of 30 and 18 of 20, pass
     - 11, 18
   * - signoff-18 (final-24, 2eeb899, 8 threads)
     - 25 of 30 (83.3%); survivors 29 and 31
     - 17 of 20 (85.0%); survivors 99 and 101
     - 28 of 30 and 18 of 20, pass
     - 11, 18

No mutant of these draws falls on the AXI slave's ``arready`` term, so the mutants check did not measure the new cases; ``make bench-bad`` does.
Mutant 29 (``u_loop_filter.proportional_delay`` never reset) survived in all three runs, as in func-27 and signoff-15, while func-35, signoff-16 and signoff-17 set it aside by rule.
The main bench alone therefore stays one short of the release bar of 26 in the draw over all modules.
``.ci/run`` on a clean clone of 62ae358 with all 15 cores free (8 threads) kept it as well. The runs that set it aside had 6 or 10 threads, but no cause was established.
