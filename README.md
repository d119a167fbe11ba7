# Asilah-DRFE

`drfe` is the Doppler-tracking VLBI downlink recovery front end of a ground-station back-end ASIC.
It takes one band and polarization from the digitizer receiver as VDIF frames, aligns them, reconciles each frame with station time and the 1 PPS, fills frames that are missing, resamples the samples to station time with two Farrow lanes driven by a predicted delay polynomial, and removes the residual carrier with a rotator and a phase-locked loop.
It is one flat block in IHP SG13G2 at 120 MHz with seven SRAM macros, three clocks plus scan, and three modes (func, shift, capture).
The chip carries four copies, one per band and polarization.

![Routed layout](runs/layout.png)

The picture is layout final-20, the routed block of run signoff-14 (a clean clone built every stage from the RTL, and the same clone, fast-forwarded to cbe50cd and to 4f2830d, built the clock ECO and the setup ECO and the stages after them again), drawn by `scripts/layout_picture.py` (`make pictures`) from its `build/flow/6_final.odb`: the four frame buffers in two rows in the south-west, the segment tables and the event log on the east edge, Metal2 (blue), Metal3 (green), Metal4 (orange), Metal5 (red) and the TopMetal1 straps (grey).
[runs/placement.png](runs/placement.png) is final-20's placement after the tree stage, drawn by `scripts/placement_picture.py`, with each unit in its own colour (Farrow lane 0 orange, lane 1 red, sample window pink, rotator green, polynomial engine brown, frame buffer and aligner blue, time tags purple, registers navy), clock roots in magenta and clock gates in black.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the integration notes with the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

Issue 24 changed the reconciler and the clock tree together.
A fill numbered 117,187 that stands in for frame 0 of a 117,187-frame second is now a spare fill, under which rule 1 takes the next header with ``d = 1`` (below 4,608 fills), so a dropout across the end of a second of either length costs only the missing frames ([doc/interface.rst](doc/interface.rst), Frame index rules and Fills).
The clock ECO now trims clk_cfg's scan delay chain with its port chain, a second skew round (`skew_eco`) balances the first round's routed edits, and the rule for macro clock pins reaches further up their delay chains.
The block was laid out again from the RTL as final-20 and signed off at `drfe` in run signoff-14: **SIGNOFF PASS**, 29 checks passing (frozen, rebuilt, levels, faults and record not applicable), recorded in `runs/signoff.csv`.
Setup is met at +0.053 ns (slow corner, func and capture) and hold at +0.013 ns (fast corner) in every mode and corner; electrical (28 of 28), clocks (27 of 27), antenna, DRC, LVS and the rest pass.
`make signoff` ran the hand-off views and the own checks beside it and ended with status 0: every own check passed, the clock check on all 18 lines, and every bad case failed.

- **Clock insertion (met).** The latest clk_dsp sink is at 2.573 ns in func and capture and 2.657 ns in shift at the slow corner, under the 2.7 ns cap that final-19 missed (2.738 and 2.817 ns). The record is [runs/clock_insertion.rst](runs/clock_insertion.rst).
- **clk_cfg against clk_dsp (met).** clk_cfg's mean comes 0.071, 0.083 and 0.167 ns after clk_dsp's in func, shift and capture, against 0.3 ns. The regression of final-19 (0.361 and 0.440 ns) came from the clock ECO's trim, which took delay off the func path only, and not from the scan_clk repeater, which stays.
- **Mutants.** In signoff-14 the main bench alone caught 25 of 30 over all modules (83.3%, a release needs 26) and 16 of 20 in control logic, where mutant 92 (the spare fill kept past 4,608 fills) survived. The main bench's long_dropout run then gained a 4,608-frame dropout across the end of a 117,187-frame second, and run func-24 (835df26, on final-20's netlists) caught mutant 92 with it: 25 of 30 and 17 of 20. The bench now takes about 40 s, and gatesim 1,408 s ([runs/mutants.rst](runs/mutants.rst)).

signoff-13, on the same layout before the setup ECO's last change, was stopped after its slack check failed by 0.062 ns on one Farrow lane 0 register; the setup ECO now buffers nets from 0.35 ns of slew ([runs/signoff.rst](runs/signoff.rst)).
**Release 1.0** is unchanged: it was made from final-10, and `signoff run signoff/drfe.toml --release` on it ended **SIGNOFF FAIL** (console in [runs/release-1.0.txt](runs/release-1.0.txt)). No release has been made since.
The hand-off views are built by `make handoff` (into `build/handoff/`, after the flow) and read back by `make handoff-timing-check` and `make handoff-lef-check`; [doc/integration.rst](doc/integration.rst) describes them for chip integration.
Runs are listed in [runs/runs.rst](runs/runs.rst), the layout runs in [runs/layout.rst](runs/layout.rst), the whole runs in [runs/signoff.rst](runs/signoff.rst), the mutants in [runs/mutants.rst](runs/mutants.rst) and the clock tree's insertion and gaps in [runs/clock_insertion.rst](runs/clock_insertion.rst).
No ECO script or metal patch of an earlier layout is left outside the flow: final-20 was built by the flow's own stages from the RTL.

## Targets and results

Figures are from run signoff-14 (commit 4f2830d, layout final-20) and the own checks that `make signoff` ran beside it on the same database, unless a row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| output samples per clk_dsp cycle, full rate, clk_adc 1e-4 fast | at least 1.98 | 1.9847 | bench workload, signoff-14 |
| loop latency at `out_data` | at most 12 cycles | 11 | bench loop_latency, signoff-14 |
| bench runs passing on the RTL | 12 of 12 | 12 of 12 | signoff-14 |
| bench runs passing on both netlists from four starts | all | 12 of 12 on each (gatesim 24 of 24 items) | signoff-14 |
| RTL lines and branches covered | at least 90% each | 99.5% and 98.7% | signoff-14 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 17 with the gating bench; 25 / 16 by the main bench alone (83.3% and 80.0%), which binds at a release: survivors 29 and 31 (registers that every reset's restart clears) and, in control logic, 92 (the spare fill kept past 4,608 fills), 99 and 101 ([runs/mutants.rst](runs/mutants.rst)) | signoff-14 |
| mutants after the bench's 4,608-frame dropout (aaa0219) | 26 of 30 / 14 of 20 | 28 / 18 with the gating bench; 25 / 17 by the main bench alone (83.3% and 85.0%); mutant 92 caught by long_dropout | func-24 (835df26, final-20's netlists) |
| synthesized cells (sign-off's size figure) | at most 1.5 x 62,000 = 93,000 | 46,840 | signoff-14 |
| die, utilization at the floorplan | outline of the RTL freeze (`die_area_um2` 3,160,000 to 3,166,000) | 2,251.20 x 1,406.16 um (3,165,547 um2, aspect 1.601); 55.18% | signoff-14 (goals), floorplan check |
| global route overflow | 0 | 51 (Metal2 3, Metal3 28, Metal4 6, Metal5 14) after the global-route stage's second route, left to the detailed router, which finished with no marker: **miss** at global route | final-20 |
| setup WNS after the tree stage, slow corner, maximum RC, func | at least 0 | +0.063 ns | final-20 |
| setup WNS after routing, flow's extraction at maximum RC, func | 0 | -0.381 ns before the timing ECO, -0.044 ns after the shift ECO, +0.079 ns after the setup ECO's buffers at 20 slow nets (their nets not yet extracted) | final-20 |
| setup WNS, slow corner, func / capture / shift | 0 | +0.053 / +0.053 / +16.603 ns, TNS 0 | signoff-14 |
| hold WNS, every mode and corner | 0 | +0.013 ns (fast, every mode) | signoff-14 |
| clock insertion, slow, latest sink, clk_dsp / clk_adc (worst mode) | at most 2.7 ns | 2.657 (shift; 2.573 in func) / 2.544 ns (shift) ([runs/clock_insertion.rst](runs/clock_insertion.rst)) | clock-check on final-20 in signoff-14 |
| clock skew, slow, clk_dsp / clk_adc / clk_cfg (worst mode) | at most 0.6 ns | 0.509 / 0.430 / 0.347 ns | clock-check on final-20 in signoff-14 |
| clk_cfg mean arrival against clk_dsp's, slow, func / shift / capture | within 0.3 ns | 0.071 / 0.083 / 0.167 ns | clock-check on final-20 in signoff-14 |
| clock-pin slew | Liberty limit (own check); 150 ps at typical (sign-off) | worst 0.207 ns against 0.595 ns at slow; no pin over 150 ps at typical (clocks 27 of 27 items) | clock-check and signoff-14 |
| slew, capacitance and fanout | Liberty and SDC limits | no miss at any corner (28 of 28 items) | signoff-14 |
| clock controller: exactly two full fast-clock pulses per capture, none in shift or at mode changes | 0 violations | clk_dsp and clk_adc each: 160 captures over 16 phases and 64 sequences, 320 of 320 capture pulses, 0 violations | `make sims` in signoff-14 |
| frame path across a clk_adc reset that races a header take; dropouts at both Doppler extremes | no false log entry; every slot filled, no frame lost up to the limits of the interface specification (Fills) | pass: no entry from a cleared queue word; 4,520 missing frames inside a second and across the end of a 117,187-frame second keep every frame at both extremes; 4,800 (fast, fill timer lagging) and 4,608 (slow, across a 117,187-frame end) lose the first frame after and re-base the next, as specified; each fails with its mend undone (`-bad` targets, `dropout-limit-bound-bad`) | `make adc-reset-race`, `make dropout-limit` in signoff-14 |
| dropout of frames 0 and 1, and of 19 frames, after seconds of 117,187 and 117,188 frames | every slot filled, the first frame after delivered without a flag | pass in the main bench's missing_frames and corrupt_headers runs; failed on the RTL before the mend | signoff-14 (bench) |
| idle standard-cell power | at most 15% of full load | 6.5% (5.60 mW against 86.82 mW, typical corner) | idle-power on final-20 in signoff-14 |
| power, sign-off workload | (reported) | 74.4 mW | signoff-14 |
| static IR drop per rail | at most 3% | 0.09% (VSS, 1.03 mV; VDD 0.98 mV) with every TopMetal1 strap fed; 0.101% (VDD, 1.21 mV) and 0.109% (VSS, 1.31 mV) with supply only at assumed TopMetal2 crossings | signoff-14; ir-crossings on final-20 in signoff-14 |
| DRC / LVS | clean | clean (main and extra rules, 1,454 s, density not checked) / clean (12 of 12) | signoff-14 |
| antenna, routing (opens, shorts, router markers) | clean | clean / clean | signoff-14 |
| scan shift through 16 chains on the final netlist | pass | pass (6,456 registers, 127 to 429 a chain) | scan-shift on final-20 in signoff-14 |
| TopMetal2 spacing | no violation | 0 violations | topmetal2-check on final-20 in signoff-14 |
| crossings, structure | listed, clean | pass | signoff-14 |
| hand-off models against flat timing; LEF against database and GDS | within 20 ps; consistent | pass, every model arc within 20 ps of flat timing under the model's conditions ([runs/handoff.rst](runs/handoff.rst), final-20); pass, no LEF mismatch against the database and GDS | handoff checks on final-20 in signoff-14 |

## What is closed and what is open

Closed:
- Sign-off at `drfe`: **SIGNOFF PASS**, 29 checks passing (frozen, rebuilt, levels, faults and record not applicable) in run signoff-14 on final-20, with `runs/signoff.csv` recorded.
- Issue 24: the spare fill of rule 1 in the RTL, the reference model and the interface specification, with tests in the main bench (dropouts of frames 0 and 1 and of 19 frames after seconds of both lengths, failing on the RTL before the mend) and in `make dropout-limit`; clk_cfg's gap within 0.3 ns in every mode on the new layout.
- The 2.7 ns insertion cap on clk_dsp and clk_adc in every mode at the slow corner (2.657 ns at worst), which final-19 missed.
- Issue 20's RTL faults and issue 21's document changes, each with its test (see their records in the commit history and [runs/mutants.rst](runs/mutants.rst)).
- RTL of every unit at full size, all seven macros, scan ports in the RTL.
- Reference model and a twelve-run self-checking bench that passes on the RTL and both netlists; coverage in CI.
- A gating bench (`tests/drfe_gating_tb.sv`, an extra bench of the sign-off) that watches the root clock gates and catches mutants that show at no port.
- The flow from synthesis to GDS in our own OpenROAD stages, each saving a database and rerun only when the content of an input changes, timed at sign-off's parasitic corners throughout.
- Hand-off views with read-back checks of the models against flat timing and of the LEF against the database and GDS, each failing on its bad case; integration notes for four copies.

Open:
- Mutants at a release: the main bench alone caught 25 of 30 in signoff-14 and func-24, against 26. Survivors 29 (`proportional_delay`) and 31 (`queue_write`) are registers that the restart of every reset clears before anything reads them, so no run at the ports can catch them ([runs/mutants.rst](runs/mutants.rst)).
- The bench's long_dropout run now takes about 20 s, which brings the bench to its 40 s budget and gatesim to 1,408 s, and its vectors leave out the model's slowest timing setting, so its first two passes are checked against five model timings in place of six. `make vectors` takes about five minutes.
- Beyond 4,608 missing frames a dropout across the end of a 117,187-frame second costs the first frame after it at either Doppler extreme, since a lagging fill timer leaves the same index difference there (interface specification, Fills).
- A stream that pauses for more than 16 cycles after frame 117,186 of a 117,187-frame second gets a fill numbered 117,187, and the delayed frame 0 then has `d = 0` and is delivered rather than dropped as late (interface specification, Fills), so the stream carries one unflagged frame of zeros too many. This was found by reading the model and its rules; no bench run has it, and the RTL follows the same rules. It is older than issue 24's change.
- Hold is met by +0.013 ns at the fast corner (signoff-14), with the flow's hold margin of 0.05 ns spent by routing.
- No release has been made from final-20; release 1.0 (final-10) stands, with its failed release run.
- Global route ends with an overflow of 51 (Metal2 3, Metal3 28, Metal4 6, Metal5 14), left to the detailed router, which finishes with no marker.
- The setup ECO times its new buffers' nets without parasitics until they are routed, so its last figure (+0.079 ns) is an estimate; the sign-off read +0.053 ns.
- The reference model disagrees with the RTL in two cases that no bench run reaches: PPS_FRAME for a frame replaced by zeros (the model gives the header's own number, the RTL the frame number of `E`), and a fill after a header whose frame number is 117,188 or more (the model counts modulo 117,188, the RTL modulo 2^17). The interface specification states the RTL's behaviour.
- The grid has no Metal5 straps over the standard-cell rows, because pdngen refuses Metal5 parallel to the Metal1 rails (PDN-0179). The IR drop with every strap fed says little about the grid; `make ir-crossings` gives the drop with supply only at assumed TopMetal2 crossings ([doc/integration.rst](doc/integration.rst)). DRC did not check density.
- `flow/repair.tcl` still holds `upsize_overloaded_drivers`, which no stage calls.

## Tools

The project needs the installed `signoff` command (the project's sign-off, and the only verdict that counts), Yosys with `read_slang`, OpenROAD and ORFS (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: `make sims`, the two frame-path benches, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and `signoff run --only lock,design,bench,coverage,mutants,size` |
| `make signoff` | the flow to the GDS where its inputs changed, then `signoff run signoff/drfe.toml` with `make handoff` and the own checks (with their bad cases) beside it on four threads, their output in `build/own_checks.log`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A release is `signoff run signoff/drfe.toml --release --out build/signoff/release` after that, in a run of its own |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, database and DEF, LEF abstract, Liberty models of func, shift and capture at the slow, typical and fast corners, netlist, SPEF at maximum and minimum RC, the constraints of each mode and the scan chain description with the test protocol ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-timing-check`, `make handoff-lef-check` | each model against flat timing of the same database (writes [runs/handoff.rst](runs/handoff.rst)), and the LEF against the database and the GDS; each has a `-bad` target that must fail |
| `make ir-crossings` | static IR drop with supply fed only at assumed TopMetal2 crossings (an analysis, not a check) |
| `make correlation STAGE=6_final` | a routed stage timed from placement estimates, fresh global routes and its extraction ([runs/correlation.rst](runs/correlation.rst)) |
| `make pictures` | `runs/layout.png` from the routed database and `runs/placement.png` with each unit in its own colour |
| `make bench` | `signoff run --only lock,design,bench` |
| `make sims` | clock controller sweep and four-state reset simulation |
| `make place`, `make cts`, `make global_route`, `make route`, `make clock_eco`, `make skew_eco`, `make eco`, `make eco_shift`, `make eco_setup`, `make final`, `make gds` | the flow to a stage, each into `build/flow/` |
| `make stage-timing STAGE=6_final` | timing and clock arrivals of a stage, one session a mode and corner |
| `make clock-check`, `make scan-shift`, `make idle-power`, `make topmetal2-check` | the own checks on the final layout; each has a `-bad` target that must fail |
| `make gating-bench`, `make gating-bench-bad` | the gating bench on the RTL, and on each change in `tests/cases/gating_bench/`, where it must fail |
| `make adc-reset-race`, `make dropout-limit` | own benches of the frame path on the RTL: a clk_adc reset just ahead of a header take with the first stage of `adc_state_sync` held for one edge, and eight dropout runs (4,520 missing frames at both Doppler extremes inside a second and across the end of a 117,187-frame second, 4,800 at the fast extreme where the fill timer lags a frame, inside a second and across the end of a 117,188-frame second, and 4,607 and 4,608 across the end of a 117,187-frame second at the slow extreme; about 10 s a run, four at once); each has a `-bad` target that runs it with its change in `tests/cases/frames/` and must fail, and `make dropout-limit-bound-bad` runs it without rule 1's 4,608-fill bound |
| `make timing` | placed timing at the slow corner, one session a mode |
| `make vectors` | regenerates `tb/vectors/` from the reference model |
| `make coefficients` | regenerates the Farrow coefficient package and table |

Every flow stage saves a database and reruns only when the content of one of its inputs changes.
`build/` holds every result and is rebuilt from committed files.
