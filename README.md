# Asilah-DRFE

`drfe` is the Doppler-tracking VLBI downlink recovery front end of a ground-station back-end ASIC.
It takes one band and polarization from the digitizer receiver as VDIF frames, aligns them, reconciles each frame with station time and the 1 PPS, fills frames that are missing, resamples the samples to station time with two Farrow lanes driven by a predicted delay polynomial, and removes the residual carrier with a rotator and a phase-locked loop.
It is one flat block in IHP SG13G2 at 120 MHz with seven SRAM macros, three clocks plus scan, and three modes (func, shift, capture).
The chip carries four copies, one per band and polarization.

![Routed layout](runs/layout.png)

The picture is run final-5, the routed block of sign-off run signoff-3, drawn by `scripts/layout_picture.py` from `build/flow/6_final.odb` (scripts of commit 3aa2ae6): the four frame buffers in two rows in the south-west, the segment tables and the event log on the east edge, Metal2 (blue), Metal3 (green), Metal4 (orange), Metal5 (red) and the TopMetal1 straps (grey).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the integration notes with the hand-off views in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**.
The RTL is frozen at commit 3ee23c4 (die 2,251.20 x 1,406.16 um, see the specification's derivations).
`make signoff` has run from a clean clone with an empty HOME (run signoff-2, commit 6dd5302), building every stage from the RTL to the GDS and reaching a verdict in all three modes at the slow, typical and fast corners.
The flow then got new clock roots, clock-gate clones and ECO stages after routing, and run signoff-3 (commit 3aa2ae6, working tree, layout final-5) is the current state: SIGNOFF FAIL, with setup and the electrical limits open and the clock-pin slew at the typical corner failing.
Every miss stands in `signoff/pending` with its figure.
Runs are listed in [runs/runs.rst](runs/runs.rst), the layout runs in [runs/layout.rst](runs/layout.rst), the whole runs in [runs/signoff.rst](runs/signoff.rst) and the mutants in [runs/mutants.rst](runs/mutants.rst).

## Targets and results

Figures are from run signoff-3 on final-5 (commit 3aa2ae6) and its own checks, unless a row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| output samples per clk_dsp cycle, full rate, clk_adc 1e-4 fast | at least 1.98 | 1.9847 | bench workload, signoff-3 |
| loop latency at `out_data` | at most 12 cycles | 11 | bench loop_latency, signoff-3 |
| bench runs passing on the RTL | 12 of 12 | 12 of 12 | signoff-3 |
| bench runs passing on both netlists from four starts | all | 12 of 12 | gatesim, signoff-3 |
| RTL lines and branches covered | at least 90% each | 99.5% and 98.4% | signoff-3 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 18 with the gating bench (25 / 16 by the main bench alone, which binds at a release) | signoff-3; function-3 at 2f615f0 |
| logic cells after synthesis (no buffers or ties) | planned 62,000 (locked), 31,000 estimated | 45,083 at `TAPS` = 4 | signoff-3 |
| die, utilization at the floorplan | aspect 1.58 to 1.62, 54% | 2,251.20 x 1,406.16 um (1.601), 54.04% | place-3 at 2db523d |
| global route overflow | 0 | 0 | grt-5 at 3aa2ae6 |
| setup WNS, slow corner, func / capture / shift | 0 | -0.702 / -0.702 ns (171 endpoints, TNS -38.9 ns), open / +15.293 ns | signoff-3 |
| hold WNS, fast corner, func / capture / shift | 0 | +0.077 / +0.077 / +0.065 ns (slow +0.175, typical +0.130) | signoff-3 |
| clock insertion, slow, clk_dsp / clk_adc (mean, worst mode) | at most 2.7 ns | 2.450 / 2.228 ns | clock-check on final-5 |
| clock skew, slow, clk_dsp / clk_adc / clk_cfg (worst mode) | at most 0.6 ns | 0.422 / 0.462 / 0.422 ns | clock-check on final-5 |
| clk_cfg mean arrival against clk_dsp's, slow, func / shift / capture | within 0.3 ns | 0.254 / 0.234 / 0.235 ns | clock-check on final-5 |
| clock-pin slew | Liberty limit (own check); 150 ps at typical (sign-off) | worst 0.427 ns against 0.595 ns at slow; 540 ps at typical on 24 pins, fail | clock-check on final-5; signoff-3 |
| slew, capacitance and fanout | Liberty and SDC limits | 68 slew and 13 capacitance pins over at slow, 38 slew at typical, 4 at fast, no fanout miss, open | signoff-3 |
| idle standard-cell power | at most 15% of full load | 7.2% (5.71 mW against 78.8 mW, typical corner) | idle-power on final-5 |
| static IR drop per rail | at most 3% | 0.19% (2.2 mV), with every TopMetal1 strap fed as a supply pin | signoff-3 |
| DRC / LVS | clean | clean (main and extra rules, density not checked) / clean (12 of 12) | signoff-3 |
| antenna, routing (opens, shorts, router markers) | clean | clean / clean | signoff-3 |
| scan shift through 16 chains on the final netlist | pass | pass (5,799 registers, 125 to 417 a chain) | scan-shift on final-5 |
| TopMetal2 spacing | no violation | no TopMetal2 shape | topmetal2-check on final-5 |
| crossings, structure | listed, clean | pass | signoff-3 |

## What is closed and what is open

Closed:
- RTL of every unit at full size, all seven macros, scan ports in the RTL; RTL frozen with the outline.
- Reference model and a twelve-run self-checking bench that passes on the RTL and both netlists; coverage in CI.
- A gating bench (`tests/drfe_gating_tb.sv`, an extra bench of the sign-off) that watches the root clock gates and catches five more mutants: 28 of 30 and 18 of 20 (run function-3, [runs/mutants.rst](runs/mutants.rst)).
- The flow from synthesis to GDS in our own OpenROAD stages, each saving a database and rerun only when the content of an input changes: floorplan, pins, scan, grid, placement with 16 stitched chains and a buffered `scan_en`, clock tree (gate clones, port buffers, split nets, root repair, balancing), func and shift hold repair, global route without overflow, detailed route, a clock-skew stage, a timing ECO and a shift-hold ECO on the routed database, finishing, extraction and the GDS.
- `make signoff` from a clean clone (signoff-2): every stage built from the RTL, the sign-off, the views and the own checks.
- Clock trees: insertion, skew and clk_cfg's place against clk_dsp meet their targets in every mode and at both corners (own clock check on final-5). In final-3 clk_dsp had 2.963 ns and 1.181 ns.
- Hold in every mode and corner, LVS, DRC, routing, antenna, grid, macros, placement, power, IR drop, equivalence, crossings, structure, the SDC checks and the port budgets pass (signoff-3).
- Own checks passing on the final layout: clock tree, scan shift, idle power ratio, TopMetal2 spacing, floorplan and scan, clock controller and four-state reset simulations; each fails on its bad case in `tests/cases/`.

Open (each miss stands in `signoff/pending` with its figure):
- Setup at the slow corner, -0.702 ns on 171 endpoints, in the Farrow lanes, where each lane's fraction fans out to every interpolator multiply. The ECO repairs only the worst endpoint, and the flow's own extraction reads -0.356 ns where the sign-off, with 12% more capacitance at its slow corner, reads -0.702 ns.
- Slew and capacitance: the clock-gate clones' SCE pins hang on one scan_en net that the ECO leaves alone under case analysis (4.25 ns), frame-buffer `A_DIN` pins behind small repair buffers (1.2 ns at the typical corner), and frame-buffer capture registers driving up to 329 fF.
- Clock-pin slew at the typical corner (sign-off's 150 ps): 24 pins behind tree buffers that the tree builder placed up to 385 um from their registers.
- An ECO experiment on final-5's routed database (final-6, targeted run signoff-4) moved those tree buffers to their registers and freed `scan_en` for the electrical repair: 2 clock pins and 31 slew pins over instead of 24 and 68, but setup fell to -0.834 ns at a clock-gate enable. It is not in the flow ([runs/layout.rst](runs/layout.rst)).
- The grid has no Metal5 straps over the standard-cell rows, because pdngen refuses Metal5 parallel to the Metal1 rails (PDN-0179). The rails join TopMetal1 straps directly.
- The IR drop was computed with every TopMetal1 strap fed as a supply pin, since the chip's feed points are not known, so it says little about the grid. DRC did not check density.
- The timing models carry none of the block's derates, and the abstract blocks every layer up to TopMetal1 over the whole block.
- signoff-3 ran in the working tree on databases that the content stamps showed up to date; the clean-clone run signoff-2 is of the flow before the clock and ECO changes of 3aa2ae6.

The locked planned size (`cells = 62000`) is twice the requirements' estimate of about 31,000 cells.
The design has 45,083 logic cells at `TAPS` = 4, which is within the size check under either figure.

## Tools

The project needs the installed `signoff` command (the project's sign-off, and the only verdict that counts), Yosys with `read_slang`, OpenROAD and ORFS (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: `make sims`, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and `signoff run --only lock,design,bench,coverage,mutants,size` |
| `make signoff` | the flow to the GDS where its inputs changed, `signoff run signoff/drfe.toml`, `make handoff` and the own checks with their bad cases; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the abstract, a timing model per mode and corner, constraints, netlist, GDS and scan chain description in `build/handoff/` |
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
