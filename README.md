# Asilah-DRFE

`drfe` is the Doppler-tracking VLBI downlink recovery front end of a ground-station back-end ASIC.
It takes one band and polarization from the digitizer receiver as VDIF frames, aligns them, reconciles each frame with station time and the 1 PPS, fills frames that are missing, resamples the samples to station time with two Farrow lanes driven by a predicted delay polynomial, and removes the residual carrier with a rotator and a phase-locked loop.
It is one flat block in IHP SG13G2 at 120 MHz with seven SRAM macros, three clocks plus scan, and three modes (func, shift, capture).
The chip carries four copies, one per band and polarization.

![Routed layout](runs/layout.png)

The picture is layout final-23, the routed block of run signoff-17 (a clean clone built every stage from the RTL of f7744f7 to the GDS as final-22, then fast-forwarded to 2b8ecee, which rebuilt the second skew round and every stage after it), drawn by `scripts/layout_picture.py` (`make pictures`) from its `build/flow/6_final.odb` (final-24, the clean rebuild of signoff-18, drew both pictures byte for byte the same): the four frame buffers in two rows in the south-west, the segment tables and the event log on the east edge, Metal2 (blue), Metal3 (green), Metal4 (orange), Metal5 (red) and the TopMetal1 straps (grey).
[runs/placement.png](runs/placement.png) is final-23's placement after the tree stage (the same as final-22's), drawn by `scripts/placement_picture.py`, with each unit in its own colour (Farrow lane 0 orange, lane 1 red, sample window pink, rotator green, polynomial engine brown, frame buffer and aligner blue, time tags purple, registers navy), clock roots in magenta and clock gates in black.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the integration notes with the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

After a fill, the reconciler judges a header early when it reaches the header queue less than `1024 n - 4 - (7 n >> 6)` cycles after the last header taken from the queue reached it, with `n` as for the fills, that is more than `4 + (7 n >> 6)` cycles ahead of the time at which a frame after the last fill is due ([doc/interface.rst](doc/interface.rst), Fills).
The frame buffer counts each queue entry's wait from the cycle in which clk_dsp first sees the entry (12 bits, holding at 4,095), and the time tags unit compares the wait of the header at the head with that of the last header taken, so neither the reader's lag nor a header's wait in the queue moves the bound.
A stream that stops for more than 16 cycles before frame 0 of a second after 117,187 frames therefore costs that frame (the fill, then the delayed frame dropped as late), and frame 0 after a fill for frame 117,187 of a 117,188-frame second is delivered, also while the reader lags after a dropout.

This RTL (f7744f7) is laid out as final-23 and signed off at `drfe` in run signoff-17: **SIGNOFF PASS**, 29 checks passing (frozen, rebuilt, levels, faults and record not applicable), recorded in `runs/signoff.csv`.
Setup is met at +0.265 ns (slow corner, func and capture, on a polynomial engine register) and hold at +0.010 ns (fast corner, shift) in every mode and corner; electrical (28 of 28), clocks (27 of 27), antenna, DRC, LVS and the rest pass. The own clock check reads clk_dsp's latest sink at 2.619 ns in func and 2.686 ns in shift, under the 2.7 ns cap.
`make signoff` ran the hand-off views and the own checks beside it and ended with status 0: every own check passed, the clock check on all 18 lines, and every bad case failed.
`make ci` on f7744f7 (run func-35) passed: bench 18 of 18, coverage 99.5% of lines and 98.5% of branches, mutants 26 of 30 and 17 of 20 by the main bench alone.

The interface specification now states that a write waits only when both its address and its data are presented, and that a read beside one half is accepted and answered. The idle run checks it (2eeb899), and `make bench-bad` runs the idle run on the RTL and on the RTL with its `arready` held back by either half alone, where it fails with four errors. A clean clone rebuilt the layout as final-24 on a new machine with the same figures at every stage and the same pictures, and signoff-18 at 2eeb899 gave **SIGNOFF PASS**, 29 checks, with `runs/signoff.csv` unchanged. `make ci` at 2eeb899 (func-36) passed, and `.ci/run` on a clean clone of 62ae358 with an empty HOME passed in 1,420 s.

- **Tests.** The main bench's missing_frames run holds pauses of 393, 827, 931 and 1,010 cycles before frame 0 after a 117,187-frame second, with controls after a 117,188-frame second and inside a second; the gate-level simulation in sign-off runs it on the synthesized and the final netlist. `make dropout-limit` holds a lone missing frame 117,187 of a 117,188-frame second after 1,766 and after 4,500 missing frames at the fast extreme, and `make dropout-limit-gates` runs those two and the 4,500-frame run that ends with frame 117,187 on the final netlist (all three pass on final-23's netlist in signoff-17's own checks). `make queue-wait` checks the frame buffer's `head_wait` at every take. The runs of 931 and 1,010 cycles and the two lone-frame runs fail on the RTL of c589aed, whose bound counted from the take; `make queue-wait-bad` fails with each wait counted only at the head, and `make dropout-limit-slack-bad` without the bound's `(7 n >> 6)` term.
- **Mutants.** func-36, signoff-18 and `.ci/run` at 2eeb899 kept mutant 29 as a survivor, as func-27 did, so the main bench alone caught 25 of 30 over all modules (83.3%, one under the release bar) and 17 of 20 in control logic. In func-35 and signoff-17 the sign-off's rule had set it aside, for 26 of 30 ([runs/mutants.rst](runs/mutants.rst)).
- **Clock insertion.** Before it balances, the second skew round makes each `sg13g2_buf_8` above a sink later than the window's top an `sg13g2_buf_16`, which brought clk_dsp's latest sink under the 2.7 ns cap in every mode ([runs/clock_insertion.rst](runs/clock_insertion.rst)); final-22, the same layout without it, missed the cap by 53 ps in shift.

**Release 1.0** is unchanged: it was made from final-10, and `signoff run signoff/drfe.toml --release` on it ended **SIGNOFF FAIL** (console in [runs/release-1.0.txt](runs/release-1.0.txt)). No release has been made since.
The hand-off views are built by `make handoff` (into `build/handoff/`, after the flow) and read back by `make handoff-timing-check` and `make handoff-lef-check`; [doc/integration.rst](doc/integration.rst) describes them for chip integration.
Runs are listed in [runs/runs.rst](runs/runs.rst), the layout runs in [runs/layout.rst](runs/layout.rst), the whole runs in [runs/signoff.rst](runs/signoff.rst), the mutants in [runs/mutants.rst](runs/mutants.rst) and the clock tree's insertion and gaps in [runs/clock_insertion.rst](runs/clock_insertion.rst).
No ECO script or metal patch of an earlier layout is left outside the flow: final-22 was built by the flow's own stages from the RTL, and every ECO stage that earlier layouts needed (the clock ECO, the second skew round, the timing, shift and setup ECOs and the antenna stage) is one of them and ran again on final-22 and final-23.

## Targets and results

Figures are from run signoff-17 (commit 7330df4, layout final-23) and the own checks that `make signoff` ran beside it on the same database, unless a row names another run. signoff-18 (commit 2eeb899, layout final-24, a clean rebuild of final-23 on a new machine) gave the same figures in every row that does not name it, and the same `runs/signoff.csv`.

| target | limit | measured | run, commit |
|---|---|---|---|
| output samples per clk_dsp cycle, full rate, clk_adc 1e-4 fast | at least 1.98 | 1.9847 | bench workload, signoff-17 |
| loop latency at `out_data` | at most 12 cycles | 11 | bench loop_latency, signoff-17 |
| bench runs passing on the RTL | 12 of 12 | 12 of 12, with the idle run's reads beside half a write | signoff-18 |
| bench runs passing on both netlists from four starts | all | 12 of 12 on each (gatesim 24 of 24 items) | signoff-18 |
| RTL lines and branches covered | at least 90% each | 99.5% and 98.5% | signoff-17 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 25 / 17 by the main bench alone (83.3% and 85.0%), which binds at a release: **miss** by one over all modules, survivors 29 (a register never reset) and 31 (a register that every reset's restart clears) and, in control logic, 99 and 101; 28 / 18 with the gating bench ([runs/mutants.rst](runs/mutants.rst)) | signoff-18, func-36 and `.ci/run` at 2eeb899; signoff-17 gave 26 with mutant 29 set aside by the sign-off's rule |
| synthesized cells (sign-off's size figure) | at most 1.5 x 62,000 = 93,000 | 47,516 | signoff-17 |
| die, utilization at the floorplan | outline of the RTL freeze (`die_area_um2` 3,160,000 to 3,166,000) | 2,251.20 x 1,406.16 um (3,165,547 um2, aspect 1.601); 55.45% | signoff-17 (goals), floorplan check |
| global route overflow | 0 | 15 after the global-route stage's first route, 39 (Metal2 6, Metal3 22, Metal4 8, Metal5 3) after its second, left to the detailed router, which finished with no marker: **miss** at global route | final-22, the same stage of final-23 |
| setup WNS after the tree stage, slow corner, maximum RC, func | at least 0 | +0.079 ns | final-22, the same stage of final-23 |
| setup WNS after routing, flow's extraction at maximum RC, func | 0 | -0.638 ns before the timing ECO, -0.049 ns before the setup ECO, +0.265 ns after it | final-23 |
| setup WNS, slow corner, func / capture / shift | 0 | +0.265 / +0.265 / +16.229 ns, TNS 0 | signoff-17 |
| hold WNS, every mode and corner | 0 | +0.010 ns (shift, fast); +0.059 ns in func | signoff-17 |
| clock insertion, slow, latest sink, clk_dsp / clk_adc (worst mode) | at most 2.7 ns | 2.686 (shift; 2.619 in func) / 2.447 ns ([runs/clock_insertion.rst](runs/clock_insertion.rst)) | clock-check on final-23 in signoff-17 |
| clock skew, slow, clk_dsp / clk_adc / clk_cfg (worst mode) | at most 0.6 ns | 0.481 / 0.306 / 0.371 ns | clock-check on final-23 in signoff-17 |
| clk_cfg mean arrival against clk_dsp's, slow, func / shift / capture | within 0.3 ns | 0.055 / 0.141 / 0.209 ns | clock-check on final-23 in signoff-17 |
| clock-pin slew | Liberty limit (own check); 150 ps at typical (sign-off) | worst 0.241 ns against 0.595 ns at slow; no pin over 150 ps at typical (clocks 27 of 27 items) | clock-check and signoff-17 |
| slew, capacitance and fanout | Liberty and SDC limits | no miss at any corner (28 of 28 items) | signoff-17 |
| clock controller: exactly two full fast-clock pulses per capture, none in shift or at mode changes | 0 violations | clk_dsp and clk_adc each: 160 captures over 16 phases and 64 sequences, 320 of 320 capture pulses, 0 violations | `make sims` in signoff-17 |
| frame path across a clk_adc reset that races a header take; dropouts at both Doppler extremes | no false log entry; every slot filled, no frame lost up to the limits of the interface specification (Fills) | pass: no entry from a cleared queue word; 4,520 missing frames inside a second and across the end of a 117,187-frame second keep every frame at both extremes; 4,800 (fast, fill timer lagging) and 4,608 (slow, across a 117,187-frame end) lose the first frame after and re-base the next, as specified; 4,500 ending with frame 117,187 of a 117,188-frame second keep frame 0 at both extremes; each fails with its mend undone (`-bad` targets, `dropout-limit-bound-bad`, `dropout-limit-slack-bad`) | `make adc-reset-race`, `make dropout-limit` in signoff-17 |
| dropout of frames 0 and 1, and of 19 frames, after seconds of 117,187 and 117,188 frames | every slot filled, the first frame after delivered without a flag | pass in the main bench's missing_frames and corrupt_headers runs; failed on the RTL before the mend | signoff-17 (bench) |
| pause before frame 0, and zeros in frame 0's place, after a 117,187-frame second | one unit a frame time: the fill, then the delayed frame late; zeros, then frame 2 with no flag | pass in the main bench's missing_frames and corrupt_headers runs for pauses of 393, 827, 931 and 1,010 cycles, with controls after 117,188-frame seconds and inside a second, on the RTL and both netlists; the pauses of 931 and 1,010 cycles failed on the RTL of c589aed (the bound counted from the take) | signoff-17 (bench, gatesim) |
| frame 0 after a lone missing frame 117,187 of a 117,188-frame second, after a dropout at the fast extreme | the fill, then frame 0 with no flag | pass after 1,766 missing frames and 26 received, and after 4,500 and 3, on the RTL (`make dropout-limit`) and on the final netlist with the 4,500-frame run that ends with frame 117,187 (`make dropout-limit-gates`); both failed on the RTL of c589aed, and the netlist of the RTL without the bound's `(7 n >> 6)` term fails (`make dropout-limit-gates-bad`) | `make dropout-limit`, `make dropout-limit-gates` in signoff-17 |
| header wait at the queue's head | each header's wait counted from its own entry | pass over about 130,000 clk_dsp cycles; fails with the wait counted only at the head (`make queue-wait-bad`) | `make queue-wait` in signoff-17 |
| idle standard-cell power | at most 15% of full load | 6.8% (6.00 mW against 88.36 mW, typical corner) | idle-power on final-23 in signoff-17 |
| power, sign-off workload | (reported) | 75.7 mW | signoff-17 |
| static IR drop per rail | at most 3% | 0.087% (VDD, 1.04 mV; VSS 0.91 mV) with every TopMetal1 strap fed; 0.113% (VDD, 1.36 mV) and 0.098% (VSS, 1.18 mV) with supply only at assumed TopMetal2 crossings | signoff-17; ir-crossings on final-23 in signoff-17 |
| DRC / LVS | clean | clean (main and extra rules, 1,700 s, density not checked) / clean (12 of 12) | signoff-17 |
| antenna, routing (opens, shorts, router markers) | clean | clean / clean | signoff-17 |
| scan shift through 16 chains on the final netlist | pass | pass (6,526 registers, 127 to 433 a chain) | scan-shift on final-23 in signoff-17 |
| TopMetal2 spacing | no violation | 0 violations | topmetal2-check on final-23 in signoff-17 |
| crossings, structure | listed, clean | pass | signoff-17 |
| hand-off models against flat timing; LEF against database and GDS | within 20 ps; consistent | pass, every model arc within 20 ps of flat timing under the model's conditions ([runs/handoff.rst](runs/handoff.rst), final-23); pass, no LEF mismatch against the database and GDS | handoff checks on final-23 in signoff-17 |

## What is closed and what is open

Closed:
- Sign-off at `drfe`: **SIGNOFF PASS**, 29 checks passing (frozen, rebuilt, levels, faults and record not applicable) in run signoff-17 on final-23, with `runs/signoff.csv` recorded.
- Issues 31 and 35: the early bound after a fill measured between the headers' arrivals at the queue (`1024 n - 4 - (7 n >> 6)`), in the RTL (f7744f7), the reference model, the interface specification and the specification; tests in the main bench, `make dropout-limit`, `make dropout-limit-gates` and `make queue-wait` that fail on the take-based bound or on their bad cases; laid out from the RTL as final-22 and, with the second skew round's upsizing, as final-23, and signed off in signoff-17.
- Issue 27: the early header under a spare fill (rule 3) and the spare fill from rule 4's zeros at index 117,187, in the RTL (f8dfd44), the reference model and the interface specification, with the cost beyond 4,608 fills stated for dropouts that hold frames 0 and 1 of the next second; tests in the main bench that fail on the RTL before the change, the one-unit-a-frame-time check in `make vectors`, and two dropout-limit runs with the early bound's bad case; laid out once as final-21 and signed off.
- Issue 24: the spare fill of rule 1, with its tests in the main bench and in `make dropout-limit`; clk_cfg's gap within 0.3 ns in every mode.
- The 2.7 ns insertion cap on clk_dsp and clk_adc in every mode at the slow corner (2.686 ns at worst on final-23).
- Issue 20's RTL faults and issue 21's document changes, each with its test (see their records in the commit history and [runs/mutants.rst](runs/mutants.rst)).
- RTL of every unit at full size, all seven macros, scan ports in the RTL.
- Reference model and a twelve-run self-checking bench that passes on the RTL and both netlists; coverage in CI.
- A read beside a write address alone or write data alone is accepted and answered, as the interface specification now states (Where requests meet); the idle run checks it in four cases, and `make bench-bad` (in `make ci`) shows that the idle run fails on an `arready` term held back by either half alone ([runs/mutants.rst](runs/mutants.rst)).
- A gating bench (`tests/drfe_gating_tb.sv`, an extra bench of the sign-off) that watches the root clock gates and catches mutants that show at no port.
- The flow from synthesis to GDS in our own OpenROAD stages, each saving a database and rerun only when the content of an input changes, timed at sign-off's parasitic corners throughout.
- Hand-off views with read-back checks of the models against flat timing and of the LEF against the database and GDS, each failing on its bad case; integration notes for four copies.

Open:
- Mutants at a release: the main bench alone caught 25 of 30 in func-36, signoff-18 and `.ci/run` at 2eeb899, one under the release bar of 26, with mutant 29 (`proportional_delay`, never reset) a survivor, as in func-27 and signoff-15. func-35, signoff-16 and signoff-17 reached 26 only because the sign-off's rule set mutant 29 aside, with the same version of `signoff`; why it was decided there was not established. Survivor 31 (`queue_write`) is a register that the restart of every reset clears before anything reads it, so no run at the ports can catch it ([runs/mutants.rst](runs/mutants.rst)). No mutant of the draw falls on issue 31's new lines.
- Hold is met by 10 ps at the fast corner in shift mode (signoff-17), from `u_registers.response_rdata[26]` to `u_axi_slave.response_rdata_first[26]`, where scan_clk clocks both; the flow's shift ECO read +0.025 ns there. clk_dsp's latest sink in shift is 14 ps under the 2.7 ns cap.
- A delayed frame whose header reaches the queue less than `4 + (7 n >> 6)` cycles before the next frame time, or after that time but before its fill, cannot be told from a frame in that time and is delivered as one, so the stream then carries one frame more (interface specification, Fills). Before frame 0 of a second after 117,187 frames that is a pause of about 1,020 to 1,040 cycles; no bench run has such a pause.
- `make queue-wait` models the clk_adc to clk_dsp crossing of a queue entry as a fixed 3 cycles, with no crossing jitter, and `make dropout-limit-gates` runs the netlist with the cell models' functions and no delays; its bad case is a netlist that synthesis makes of the changed RTL, not a laid-out one.
- The bench took 47 s in func-35, 105 s in signoff-16 and 123 s in signoff-17, each beside other work, against the 40 s that the sign-off's documentation asks of all runs together; it was not timed alone on f7744f7. Its long_dropout run's vectors leave out the model's slowest timing setting, so its first two passes are checked against five model timings in place of six. `make vectors` took 11 to 12 minutes when f7744f7's vectors were made.
- Beyond 4,608 missing frames a dropout that holds frames 0 and 1 of the second after a 117,187-frame second costs the first frame after it at either Doppler extreme, since a lagging fill timer leaves the same index difference there (interface specification, Fills).
- No release has been made from final-23; release 1.0 (final-10) stands, with its failed release run.
- Global route ends with an overflow of 39 (Metal2 6, Metal3 22, Metal4 8, Metal5 3) on final-22 and final-23, left to the detailed router, which finishes with no marker.
- The reference model disagrees with the RTL in three cases that no bench run reaches: PPS_FRAME for a frame replaced by zeros (the model gives the header's own number, the RTL the frame number of `E`), a fill after a header whose frame number is 117,188 or more (the model counts modulo 117,188, the RTL modulo 2^17), and rule 1's and rule 2's `f <= 1`, which the model tests on the header's 24-bit number and the RTL on its 17 bits (they differ from 131,072 on). The interface specification states the RTL's behaviour.
- The grid has no Metal5 straps over the standard-cell rows, because pdngen refuses Metal5 parallel to the Metal1 rails (PDN-0179). The IR drop with every strap fed says little about the grid; `make ir-crossings` gives the drop with supply only at assumed TopMetal2 crossings ([doc/integration.rst](doc/integration.rst)). DRC did not check density.
- `flow/repair.tcl` still holds `upsize_overloaded_drivers`, which no stage calls.

## Tools

The project needs the installed `signoff` command (the project's sign-off, and the only verdict that counts), Yosys with `read_slang`, OpenROAD and ORFS (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: `make sims`, the three frame-path benches, `make bench-bad`, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and `signoff run --only lock,design,bench,coverage,mutants,size` |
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
| `make bench-bad` | the main bench's run named in each change's `.args` file in `tests/cases/bench/`, built with Verilator on the RTL, where it must pass, and on a copy of the RTL with the change applied, where it must fail (about 80 s) |
| `make gating-bench`, `make gating-bench-bad` | the gating bench on the RTL, and on each change in `tests/cases/gating_bench/`, where it must fail |
| `make adc-reset-race`, `make dropout-limit` | own benches of the frame path on the RTL: a clk_adc reset just ahead of a header take with the first stage of `adc_state_sync` held for one edge, and twelve dropout runs (4,520 missing frames at both Doppler extremes inside a second and across the end of a 117,187-frame second, 4,800 at the fast extreme where the fill timer lags a frame, inside a second and across the end of a 117,188-frame second, 4,607 and 4,608 across the end of a 117,187-frame second at the slow extreme, 4,500 ending with frame 117,187 of a 117,188-frame second at both extremes, and 1,766 missing frames followed by 26 frames and 4,500 followed by 3, each before a lone missing frame 117,187 of a 117,188-frame second, at the fast extreme; about 10 to 20 s a run, four at once); each has a `-bad` target that runs it with its change in `tests/cases/frames/` and must fail, `make dropout-limit-bound-bad` runs it without rule 1's 4,608-fill bound and `make dropout-limit-slack-bad` without the early bound's `(7 n >> 6)` term |
| `make dropout-limit-gates`, `make dropout-limit-gates-bad` | the dropout bench's runs that end with frame 117,187 of a 117,188-frame second at the fast extreme (a lone missing frame after 1,766 and after 4,500 missing frames, and 4,500 missing frames that end with it) on the final netlist with the kit's cell models, functional and without delays, in about 5 minutes; the `-bad` target synthesizes the RTL without the early bound's `(7 n >> 6)` term and the 4,500-frame run on that netlist must fail |
| `make queue-wait`, `make queue-wait-bad` | own bench of the frame buffer alone, which checks `head_wait` at each take for headers taken from an empty queue, for bursts of two to four headers taken hundreds of cycles apart (each counted from its own push), past the full count of 4,095 and after each kind of data-path restart, in about 130,000 clk_dsp cycles. `make queue-wait-bad` runs it with each wait counted only at the head of the queue and must fail |
| `make timing` | placed timing at the slow corner, one session a mode |
| `make vectors` | regenerates `tb/vectors/` from the reference model |
| `make coefficients` | regenerates the Farrow coefficient package and table |

Every flow stage saves a database and reruns only when the content of one of its inputs changes.
`build/` holds every result and is rebuilt from committed files.
