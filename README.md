# Asilah-DRFE

`drfe` is the Doppler-tracking VLBI downlink recovery front end of a ground-station back-end ASIC.
It takes one band and polarization from the digitizer receiver as VDIF frames, aligns them, reconciles each frame with station time and the 1 PPS, fills frames that are missing, resamples the samples to station time with two Farrow lanes driven by a predicted delay polynomial, and removes the residual carrier with a rotator and a phase-locked loop.
It is one flat block in IHP SG13G2 at 120 MHz with seven SRAM macros, three clocks plus scan, and three modes (func, shift, capture).
The chip carries four copies, one per band and polarization.

![Routed layout](runs/layout.png)

The picture is layout final-10, the routed block of the clean-clone run signoff-7 (commit c4ef7d5), drawn by `scripts/layout_picture.py` (`make pictures`) from its `build/flow/6_final.odb`: the four frame buffers in two rows in the south-west, the segment tables and the event log on the east edge, Metal2 (blue), Metal3 (green), Metal4 (orange), Metal5 (red) and the TopMetal1 straps (grey). The block is not signed off.
[runs/placement.png](runs/placement.png) is the placement of the clean-clone layout final-10 after the tree stage, drawn by `scripts/placement_picture.py`, with each unit in its own colour (Farrow lane 0 orange, lane 1 red, sample window pink, rotator green, polynomial engine brown, frame buffer and aligner blue, time tags purple, registers navy), clock roots in magenta and clock gates in black.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the integration notes with the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**.
The closing run signoff-7 (a clean clone of commit c4ef7d5 with an empty HOME: `make signoff`, then `signoff run signoff/drfe.toml --record`; layout final-10) ended SIGNOFF FAIL with 26 checks passing, DRC, LVS, hold, crossings and the die goal among them.
Open: setup -0.637 ns at the slow corner in func and capture (8 endpoints, TNS -1.758 ns, inside Farrow lane 0), 4 capacitance and 23 slew pins at the slow corner behind three hold buffers of the ECO, and 4 register clock pins at 170 ps against 150 ps at the typical corner (the clocks check, which fails).
signoff-5 (final-7) read -1.439 ns on 70 endpoints, with 37 capacitance and 22 slew pins at slow; the restart fan-out, the frame-buffer output loads and the capture multiplexer's route are gone from the lists.
Every open miss stands in `signoff/pending` with signoff-7's figure and its cause, and [runs/closure.rst](runs/closure.rst) takes each class from its cause to its fix.
Release 1.0 goes out from final-10, the best routed database so far; the README records the verdict of its `--release` run.
Runs are listed in [runs/runs.rst](runs/runs.rst), the layout runs in [runs/layout.rst](runs/layout.rst), the whole runs in [runs/signoff.rst](runs/signoff.rst) and the mutants in [runs/mutants.rst](runs/mutants.rst).

## Targets and results

Figures are from run signoff-3 on final-5 (commit 3aa2ae6) and its own checks, unless a row names another run. Rows marked new are from the runs of the correlated flow and the two-stage lanes, which have no sign-off verdict yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| output samples per clk_dsp cycle, full rate, clk_adc 1e-4 fast | at least 1.98 | 1.9847 | bench workload, signoff-3 |
| loop latency at `out_data` | at most 12 cycles | 11 | bench loop_latency, signoff-3 |
| bench runs passing on the RTL | 12 of 12 | 12 of 12 | signoff-3; new: 12 of 12 on the RTL of cbdfecc (1.9847, 11) |
| bench runs passing on both netlists from four starts | all | 12 of 12 | gatesim, signoff-3 |
| RTL lines and branches covered | at least 90% each | 99.5% and 98.4% | signoff-3 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 18 with the gating bench; by the main bench alone, which binds at a release, 25 / 17 (new, run out2 in [runs/mutants.rst](runs/mutants.rst)) | signoff-3; function-3 at 2f615f0 |
| synthesized cells (sign-off's size figure) | at most 1.5 x 62,000 = 93,000 | 86,716 in signoff-3; new: 46,801 (46,732 logic cells) | signoff-3; synthesis of final-7 at 9edc3ce |
| die, utilization at the floorplan | outline of the RTL freeze (`die_area_um2` 3,160,000 to 3,166,000) | 2,251.20 x 1,406.16 um (3,165,547 um2, aspect 1.601); 54.04% in place-3, new: 55.09% | place-3 at 2db523d; final-7 at 9edc3ce |
| global route overflow | 0 | 0 | grt-5 at 3aa2ae6 |
| setup WNS, slow corner, func / capture / shift | 0 | -0.702 / -0.702 ns (171 endpoints, TNS -38.9 ns), open / +15.293 ns; new: -1.439 / -1.439 ns (70 endpoints, TNS -38.58 ns), open | signoff-3; signoff-5 at 9edc3ce |
| placed setup WNS, slow corner, maximum RC, ideal clocks, func | at least 0 | new: +0.014 ns, TNS 0 (+0.067 ns after the tree's repair) | final-7 at 9edc3ce |
| setup WNS after routing, flow's extraction at maximum RC, func | 0 | new: -5.29 ns in final-7 (-1.31 ns after its ECO); -1.04 ns in final-8 before its clock-skew stage and ECO | final-7 at 9edc3ce; final-8 at f592947 |
| hold WNS, fast corner, func / capture / shift | 0 | +0.077 / +0.077 / +0.065 ns (slow +0.175, typical +0.130); new: +0.027 ns worst over every mode and corner | signoff-3; signoff-5 at 9edc3ce |
| clock insertion, slow, clk_dsp / clk_adc (mean, worst mode) | at most 2.7 ns | 2.500 / 2.269 ns; new: 2.625 / 2.450 ns | clock-check on final-5 at maximum RC (9980e2e); on final-7 in signoff-5 |
| clock skew, slow, clk_dsp / clk_adc / clk_cfg (worst mode) | at most 0.6 ns | 0.470 / 0.445 / 0.421 ns; new: 0.526 / 0.438 / 0.380 ns | clock-check on final-5 at maximum RC (9980e2e); on final-7 in signoff-5 |
| clk_cfg mean arrival against clk_dsp's, slow, func / shift / capture | within 0.3 ns | 0.243 / 0.216 / 0.221 ns; new: 0.108 / 0.101 / 0.206 ns | clock-check on final-5 at maximum RC (9980e2e); on final-7 in signoff-5 |
| clock-pin slew | Liberty limit (own check); 150 ps at typical (sign-off) | worst 0.462 ns against 0.595 ns at slow; 540 ps at typical on 24 pins, fail; new: no pin over 150 ps | clock-check on final-5 at maximum RC (9980e2e); signoff-3; signoff-5 at 9edc3ce |
| slew, capacitance and fanout | Liberty and SDC limits | 68 slew and 13 capacitance pins over at slow, 38 slew at typical, 4 at fast, no fanout miss, open; new: 22 slew and 37 capacitance at slow, 6 and 17 at typical, 6 capacitance at fast, open | signoff-3; signoff-5 at 9edc3ce |
| idle standard-cell power | at most 15% of full load | 7.2% (5.71 mW against 78.8 mW, typical corner); new: 6.8% (5.80 mW against 85.3 mW) | idle-power on final-5; on final-7 in signoff-5 |
| static IR drop per rail | at most 3% | 0.19% (2.2 mV), with every TopMetal1 strap fed as a supply pin; pass in signoff-5 | signoff-3; signoff-5 at 9edc3ce |
| DRC / LVS | clean | clean (main and extra rules, density not checked) / clean (12 of 12), the same in signoff-5 | signoff-3; signoff-5 at 9edc3ce |
| antenna, routing (opens, shorts, router markers) | clean | clean / clean | signoff-3 |
| scan shift through 16 chains on the final netlist | pass | pass (5,799 registers, 125 to 417 a chain); new: pass (6,436 registers, 125 to 424) | scan-shift on final-5; on final-7 in signoff-5 |
| TopMetal2 spacing | no violation | no TopMetal2 shape | topmetal2-check on final-5 |
| crossings, structure | listed, clean | pass | signoff-3 |

## What is closed and what is open

Closed:
- RTL of every unit at full size, all seven macros, scan ports in the RTL. The freeze was reopened once, for the two-stage branch sums, with signoff-3 as the report, and once for the registered counter clear, with the tree stage's gating misses as the report.
- Reference model and a twelve-run self-checking bench that passes on the RTL and both netlists; coverage in CI.
- A gating bench (`tests/drfe_gating_tb.sv`, an extra bench of the sign-off) that watches the root clock gates and catches five more mutants.
- The flow from synthesis to GDS in our own OpenROAD stages, each saving a database and rerun only when the content of an input changes, timed at sign-off's parasitic corners throughout.
- `make signoff` from a clean clone (signoff-2) builds every stage from the RTL and reaches a verdict.
- Hold in every mode and corner, LVS, DRC, routing, antenna, grid, macros, placement, power, IR drop, equivalence, crossings, structure, the SDC checks and the port budgets passed in signoff-3.
- Own checks passing on final-5: clock tree (now at the corners' parasitics), scan shift, idle power ratio, TopMetal2 spacing, floorplan and scan, clock controller and four-state reset simulations, gating bench; each fails on its bad case in `tests/cases/`.
- Hand-off views with read-back checks of the models against flat timing and of the LEF against the database and GDS, each failing on its bad case; integration notes for four copies.

Open (each miss of signoff-3 stands in `signoff/pending` with its figure):
- Setup after routing. signoff-3's worst paths, the Farrow branch sums, are gone, but the new layouts lose time after routing on nets that detour round the frame-buffer macros (final-7: -5.29 ns on the capture multiplexer) and on `u_frame_buffer.dsp_restart`'s fan-out, buffered with `sg13g2_buf_1` chains (final-7 after its ECO: -1.31 ns into the polynomial engine). The global-route repair of f592947 takes the first away (final-8: -1.04 ns after routing); the restart fan-out is not yet fixed at its cause.
- Electrical limits: signoff-5 has 37 capacitance pins at slow (frame-buffer `B_DOUT` up to 416 fF against 64 fF) and 22 slew pins (the capture multiplexer's route round the macros). The `scan_en` and `A_DIN` misses of signoff-3 are gone, and so is the clock-pin slew at the typical corner.
- Crossings: signoff-5's chain 12 ended on a crossing's launch register; the stitching no longer allows it (4e87466), untested by sign-off.
- Mutants at a release: the main bench alone catches 25 of 30 against 26. The four gating mutants change only when the idle gates open and show at no port, and a probe inside the design fails the design check, so only the extra gating bench catches them ([runs/mutants.rst](runs/mutants.rst)).
- Release 1.0: `signoff run --release` has not been run, since no layout has passed.
- The grid has no Metal5 straps over the standard-cell rows, because pdngen refuses Metal5 parallel to the Metal1 rails (PDN-0179). The IR drop with every strap fed says little about the grid; `make ir-crossings` gives the drop with supply only at assumed TopMetal2 crossings ([doc/integration.rst](doc/integration.rst)). DRC did not check density.
- Farrow lane 0 fills the channel between the frame-buffer rows ([runs/placement.png](runs/placement.png)), which crowds the channel's only way north.
- The place stage and `flow/repair.tcl` carry the same buffer-chain removal twice, since final-7's placement was reused and its script kept byte for byte.

## Tools

The project needs the installed `signoff` command (the project's sign-off, and the only verdict that counts), Yosys with `read_slang`, OpenROAD and ORFS (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: `make sims`, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and `signoff run --only lock,design,bench,coverage,mutants,size` |
| `make signoff` | the flow to the GDS where its inputs changed, `signoff run signoff/drfe.toml`, `make handoff` and the own checks with their bad cases; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, database and DEF, LEF abstract, Liberty models of func, shift and capture at the slow, typical and fast corners, netlist, SPEF at maximum and minimum RC, the constraints of each mode and the scan chain description with the test protocol ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-timing-check`, `make handoff-lef-check` | each model against flat timing of the same database (writes [runs/handoff.rst](runs/handoff.rst)), and the LEF against the database and the GDS; each has a `-bad` target that must fail |
| `make ir-crossings` | static IR drop with supply fed only at assumed TopMetal2 crossings (an analysis, not a check) |
| `make correlation STAGE=6_final` | a routed stage timed from placement estimates, fresh global routes and its extraction ([runs/correlation.rst](runs/correlation.rst)) |
| `make pictures` | `runs/layout.png` from the routed database and `runs/placement.png` with each unit in its own colour |
| `make bench` | `signoff run --only lock,design,bench` |
| `make sims` | clock controller sweep and four-state reset simulation |
| `make place`, `make cts`, `make global_route`, `make route`, `make clock_eco`, `make eco`, `make eco_shift`, `make final`, `make gds` | the flow to a stage, each into `build/flow/` |
| `make stage-timing STAGE=6_final` | timing and clock arrivals of a stage, one session a mode and corner |
| `make clock-check`, `make scan-shift`, `make idle-power`, `make topmetal2-check` | the own checks on the final layout; each has a `-bad` target that must fail |
| `make gating-bench`, `make gating-bench-bad` | the gating bench on the RTL, and on each change in `tests/cases/gating_bench/`, where it must fail |
| `make timing` | placed timing at the slow corner, one session a mode |
| `make vectors` | regenerates `tb/vectors/` from the reference model |
| `make coefficients` | regenerates the Farrow coefficient package and table |

Every flow stage saves a database and reruns only when the content of one of its inputs changes.
`build/` holds every result and is rebuilt from committed files.
