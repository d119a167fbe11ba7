# Asilah-DRFE

`drfe` is the Doppler-tracking VLBI downlink recovery front end of a ground-station back-end ASIC.
It takes one band and polarization from the digitizer receiver as VDIF frames, aligns them, reconciles each frame with station time and the 1 PPS, fills frames that are missing, resamples the samples to station time with two Farrow lanes driven by a predicted delay polynomial, and removes the residual carrier with a rotator and a phase-locked loop.
It is one flat block in IHP SG13G2 at 120 MHz with seven SRAM macros, three clocks plus scan, and three modes (func, shift, capture).
The chip carries four copies, one per band and polarization.

![Routed layout](runs/layout.png)

The picture is layout final-19, the routed block of run signoff-12 (a clean clone built every stage from the RTL, and the same clone, fast-forwarded to 7348183, built the clock ECO and the stages after it again), drawn by `scripts/layout_picture.py` (`make pictures`) from its `build/flow/6_final.odb`: the four frame buffers in two rows in the south-west, the segment tables and the event log on the east edge, Metal2 (blue), Metal3 (green), Metal4 (orange), Metal5 (red) and the TopMetal1 straps (grey).
[runs/placement.png](runs/placement.png) is final-19's placement after the tree stage, drawn by `scripts/placement_picture.py`, with each unit in its own colour (Farrow lane 0 orange, lane 1 red, sample window pink, rotator green, polynomial engine brown, frame buffer and aligner blue, time tags purple, registers navy), clock roots in magenta and clock gates in black.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the integration notes with the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

The RTL of issue 20 (out_data held between passes, the pass counters at a STOP-and-ARM start, the AXI readies in a clk_dsp reset, the header queue across a clk_adc reset, and a fill timer of 7/64 cycle a frame) was laid out again as final-19 and signed off at `drfe` in run signoff-12: **SIGNOFF PASS**, 28 checks passing (lock, frozen, rebuilt, levels, faults and record not applicable), recorded in `runs/signoff.csv`.
Setup is met at +0.131 ns (slow corner, func and capture) and hold at +0.024 ns (fast corner) in every mode and corner; electrical (28 of 28), clocks (27 of 27), antenna, DRC, LVS and the rest pass.
`make signoff` ran the hand-off views and the own checks beside it and ended with status 1, for two reasons.
The own clock check fails 5 of its 18 lines, two misses listed in `signoff/pending` with their figures.
The scan shift check failed too, because its bench took the header queue's registers, which have no reset since this change, to start at 0; after its fix (bf74c06) it passed on the same netlist, and its bad case still fails.

- **Clock insertion (miss).** The latest clk_dsp sink is at 2.738 ns in func and capture and 2.817 ns in shift at the slow corner, against the 2.7 ns cap. The check now judges the latest sink, not the mean (which is 2.527 ns). The hand-off models of the same database give 2.681 ns in func, since they take an ideal edge at the port where the block's constraints put an `sg13g2_buf_4` ahead of it; counted from the port with that driver, the latest sink is at 2.710 ns. Three attempts are recorded in [runs/clock_insertion.rst](runs/clock_insertion.rst): a window top in the clock ECO, repeaters on scan_clk's branches, and smaller clock-gate clones at the tree stage (tried on the tree alone, about 0.1 ns, not laid out).
- **clk_cfg against clk_dsp in shift and capture (regression).** clk_cfg's mean comes 0.361 and 0.440 ns after clk_dsp's in shift and capture, against 0.3 ns (final-18: 0.175 and 0.156 ns), because this change put a scan_clk repeater on clk_cfg's short branch too. In func the gap is -0.019 ns.

Every other own check passed and each failed on its bad case (results below, with the run that each figure comes from).
**Release 1.0** is unchanged: it was made from final-10, and `signoff run signoff/drfe.toml --release` on it ended **SIGNOFF FAIL** (console in [runs/release-1.0.txt](runs/release-1.0.txt)). No release has been made since. At a release the mutants check counts the main bench alone, which caught 26 of 30 in signoff-12 and 25 of 30 in an earlier run of the same RTL, against 26 ([runs/mutants.rst](runs/mutants.rst)).
The hand-off views are built by `make handoff` (into `build/handoff/`, after the flow) and read back by `make handoff-timing-check` and `make handoff-lef-check`; [doc/integration.rst](doc/integration.rst) describes them for chip integration.
Runs are listed in [runs/runs.rst](runs/runs.rst), the layout runs in [runs/layout.rst](runs/layout.rst), the whole runs in [runs/signoff.rst](runs/signoff.rst), the mutants in [runs/mutants.rst](runs/mutants.rst) and the insertion cap in [runs/clock_insertion.rst](runs/clock_insertion.rst).
No ECO script or metal patch of an earlier layout is left outside the flow: final-19 was built by the flow's own stages from the RTL.

## Targets and results

Figures are from run signoff-12 (commit 7348183, layout final-19) and the own checks that `make signoff` ran beside it on the same database, unless a row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| output samples per clk_dsp cycle, full rate, clk_adc 1e-4 fast | at least 1.98 | 1.9847 | bench workload, signoff-12 |
| loop latency at `out_data` | at most 12 cycles | 11 | bench loop_latency, signoff-12 |
| bench runs passing on the RTL | 12 of 12 | 12 of 12 | signoff-12 |
| bench runs passing on both netlists from four starts | all | 12 of 12 on each (gatesim 24 of 24 items) | signoff-12 |
| RTL lines and branches covered | at least 90% each | 99.5% and 98.7% | signoff-12 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 29 / 18 with the gating bench; 26 / 17 by the main bench alone (86.7% and 85.0%), which binds at a release, because the sign-off set survivor 29 aside by rule this time; the function run of the same RTL earlier (run func-20) kept it and read 25 of 30 ([runs/mutants.rst](runs/mutants.rst)) | signoff-12 |
| synthesized cells (sign-off's size figure) | at most 1.5 x 62,000 = 93,000 | 46,858 | signoff-12 |
| die, utilization at the floorplan | outline of the RTL freeze (`die_area_um2` 3,160,000 to 3,166,000) | 2,251.20 x 1,406.16 um (3,165,547 um2, aspect 1.601); 55.17% | signoff-12 (goals), floorplan check |
| global route overflow | 0 | 19 (Metal2 1, Metal3 13, Metal5 5) after the global-route stage's second route, left to the detailed router, which finished with no marker: **miss** at global route | final-19 |
| placed setup WNS, slow corner, maximum RC, ideal clocks, func | at least 0 | -0.189 ns; -0.291 ns after the tree's repair | final-19 |
| setup WNS after routing, flow's extraction at maximum RC, func | 0 | -0.164 ns after the clock ECO, -0.102 ns after the shift ECO, +0.089 ns after the setup ECO's buffers at 12 slow nets and +0.205 ns after its third sizing round | final-19 |
| setup WNS, slow corner, func / capture / shift | 0 | +0.131 / +0.131 / +16.211 ns, TNS 0 | signoff-12 |
| hold WNS, every mode and corner | 0 | +0.024 ns (func and capture, fast); shift fast +0.024 ns | signoff-12 |
| clock insertion, slow, latest sink, clk_dsp / clk_adc (worst mode) | at most 2.7 ns | **2.817** (shift; 2.738 in func) / 2.388 ns: **miss** on clk_dsp ([runs/clock_insertion.rst](runs/clock_insertion.rst)) | clock-check on final-19 in signoff-12 |
| clock skew, slow, clk_dsp / clk_adc / clk_cfg (worst mode) | at most 0.6 ns | 0.501 / 0.433 / 0.393 ns | clock-check on final-19 in signoff-12 |
| clk_cfg mean arrival against clk_dsp's, slow, func / shift / capture | within 0.3 ns | -0.019 / **0.361** / **0.440** ns: **miss** in shift and capture | clock-check on final-19 in signoff-12 |
| clock-pin slew | Liberty limit (own check); 150 ps at typical (sign-off) | worst 0.229 ns against 0.595 ns at slow; no pin over 150 ps at typical (clocks 27 of 27 items) | clock-check and signoff-12 |
| slew, capacitance and fanout | Liberty and SDC limits | no miss at any corner (28 of 28 items) | signoff-12 |
| clock controller: exactly two full fast-clock pulses per capture, none in shift or at mode changes | 0 violations | clk_dsp and clk_adc each: 160 captures over 16 phases and 64 sequences, 320 of 320 capture pulses, 0 violations | `make sims` in signoff-12 |
| frame path across a clk_adc reset that races a header take; a 4,520-frame dropout at both Doppler extremes | no false log entry; every slot filled, no frame lost | pass: no entry from a cleared queue word, and 4,520 fills with every frame kept at both extremes; each fails with its mend undone (`-bad` targets) | `make adc-reset-race`, `make dropout-limit` in signoff-12 |
| idle standard-cell power | at most 15% of full load | 6.8% (5.95 mW against 87.71 mW, typical corner) | idle-power on final-19 in signoff-12 |
| power, sign-off workload | (reported) | 75.1 mW | signoff-12 |
| static IR drop per rail | at most 3% | 0.10% (VSS, 1.18 mV; VDD 1.06 mV) with every TopMetal1 strap fed; 0.116% (VDD) and 0.122% (VSS, 1.46 mV) with supply only at assumed TopMetal2 crossings | signoff-12; ir-crossings on final-19 in signoff-12 |
| DRC / LVS | clean | clean (main and extra rules, 1,518 s, density not checked) / clean (12 of 12) | signoff-12 |
| antenna, routing (opens, shorts, router markers) | clean | clean / clean | signoff-12 |
| scan shift through 16 chains on the final netlist | pass | pass (6,442 registers, 127 to 424 a chain) after the check's fix for registers without a reset (bf74c06), run again on the same netlist; it failed inside `make signoff` before the fix | scan-shift on final-19 in signoff-12 |
| TopMetal2 spacing | no violation | 0 violations | topmetal2-check on final-19 in signoff-12 |
| crossings, structure | listed, clean | pass | signoff-12 |
| hand-off models against flat timing; LEF against database and GDS | within 20 ps; consistent | pass, every model arc within 20 ps of flat timing under the model's conditions ([runs/handoff.rst](runs/handoff.rst), final-19); pass, no LEF mismatch against the database and GDS | handoff checks on final-19 in signoff-12 |

## What is closed and what is open

Closed:
- Sign-off at `drfe`: **SIGNOFF PASS**, 28 checks passing (lock, frozen, rebuilt, levels, faults and record not applicable) in run signoff-12 on final-19, with `runs/signoff.csv` recorded.
- Issue 20's RTL faults, each with a test that failed before the mend and passes after it: out_data now changes only with a delivered pair (the bench's out_data check), the pass counters drop the old pass's last events (pass_idle_pass's STOP-and-ARM starts), the AXI readies fall within the reset bound of a clk_dsp reset and an access they left is not answered (the resets run's ready check), the header queue keeps its entries through a clk_adc reset (`make adc-reset-race`, with its bad case), and a dropout of 4,520 frames keeps every frame at both Doppler extremes (`make dropout-limit`, with its bad case).
- Issue 21's document changes to the interface specification, the specification and the integration notes.
- RTL of every unit at full size, all seven macros, scan ports in the RTL.
- Reference model and a twelve-run self-checking bench that passes on the RTL and both netlists; coverage in CI.
- A gating bench (`tests/drfe_gating_tb.sv`, an extra bench of the sign-off) that watches the root clock gates and catches five more mutants.
- The flow from synthesis to GDS in our own OpenROAD stages, each saving a database and rerun only when the content of an input changes, timed at sign-off's parasitic corners throughout.
- Hand-off views with read-back checks of the models against flat timing and of the LEF against the database and GDS, each failing on its bad case; integration notes for four copies.

Open:
- Clock insertion: clk_dsp's latest sink misses the 2.7 ns cap (2.738 ns in func, 2.817 ns in shift), in `signoff/pending`. Its tree has about 1.0 ns before the trunk starts (three gating cells and the port's wire) and three or four levels under each large clock gate; the clock ECO cannot take off the last delay cells without dropping early sinks of the same cones below its floor, and shift adds 0.08 ns on scan_clk's path. Clock-gate clones of at most 64 registers took about 0.1 ns off at the tree stage (run e3), not yet laid out ([runs/clock_insertion.rst](runs/clock_insertion.rst)).
- clk_cfg's gap to clk_dsp in shift and capture (0.361 and 0.440 ns against 0.3 ns), in `signoff/pending`: a regression of this change, from the scan_clk repeater on clk_cfg's short branch; the repeater belongs on the two long branches only, which changes the tree stage.
- Mutants at a release: the main bench alone caught 26 of 30 in signoff-12 and 25 of 30 in the function run of the same RTL, against 26. It depends on whether the sign-off's analysis sets the lost-reset mutant of `proportional_delay` aside in time. That mutant and the one of `queue_write` are cleared by the restart that every reset asserts before anything reads them, so no run at the ports can catch them; the gating mutants show at no port, and a probe inside the design fails the design check, so only the extra gating bench catches them ([runs/mutants.rst](runs/mutants.rst)).
- No release has been made from final-19; release 1.0 (final-10) stands, with its failed release run.
- Global route ends with an overflow of 19 (Metal2 1, Metal3 13, Metal5 5), left to the detailed router, which finishes with no marker.
- The setup ECO times its new buffers' nets without parasitics until they are routed, so its last figure (+0.205 ns) is an estimate; the sign-off read +0.131 ns.
- The reference model disagrees with the RTL in two cases that no bench run reaches: PPS_FRAME for a frame replaced by zeros (the model gives the header's own number, the RTL the frame number of `E`), and a fill after a header whose frame number is 117,188 or more (the model counts modulo 117,188, the RTL modulo 2^17). The interface specification now states the RTL's behaviour.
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
