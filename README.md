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
This is **release 1.0**, made from final-10, the best routed database so far. Its figures come from commit c4ef7d5 (layout) and the record of signoff-7 at 56da3ce; `signoff run signoff/drfe.toml --release` on the same clean clone at 56da3ce ended **SIGNOFF FAIL** (26 checks pass; mutants, slack, clocks and electrical fail under the release bars), console in [runs/release-1.0.txt](runs/release-1.0.txt). The release bars not met are setup (-0.637 ns), the electrical limits (23 slew and 4 capacitance pins), clock-pin slew at typical (4 pins at 170 ps) and the mutants caught by the main bench alone (25 of 30 against 26); their causes are below and in [runs/closure.rst](runs/closure.rst).
The hand-off views are built by `make handoff` (into `build/handoff/`, after the flow) and read back by `make handoff-timing-check` and `make handoff-lef-check`; [doc/integration.rst](doc/integration.rst) describes them for chip integration.
Runs are listed in [runs/runs.rst](runs/runs.rst), the layout runs in [runs/layout.rst](runs/layout.rst), the whole runs in [runs/signoff.rst](runs/signoff.rst) and the mutants in [runs/mutants.rst](runs/mutants.rst).

## Targets and results

Figures are from run signoff-7 (a clean clone of commit c4ef7d5, layout final-10) and the own checks of its `make signoff`, unless a row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| output samples per clk_dsp cycle, full rate, clk_adc 1e-4 fast | at least 1.98 | 1.9847 | bench workload, signoff-7 |
| loop latency at `out_data` | at most 12 cycles | 11 | bench loop_latency, signoff-7 |
| bench runs passing on the RTL | 12 of 12 | 12 of 12 | signoff-7 |
| bench runs passing on both netlists from four starts | all | 12 of 12 on each | gatesim, signoff-7 |
| RTL lines and branches covered | at least 90% each | 99.5% and 98.5% | signoff-7 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 18 with the gating bench; 25 / 17 by the main bench alone, which binds at a release: **miss** ([runs/mutants.rst](runs/mutants.rst)) | signoff-7 |
| synthesized cells (sign-off's size figure) | at most 1.5 x 62,000 = 93,000 | 46,794 | signoff-7 |
| die, utilization at the floorplan | outline of the RTL freeze (`die_area_um2` 3,160,000 to 3,166,000) | 2,251.20 x 1,406.16 um (3,165,547 um2, aspect 1.601); 55.09% | signoff-7 (goals), floorplan check |
| global route overflow | 0 | 4 (Metal3 1, Metal5 3) after the global-route stage's second route, left to the detailed router, which finished with no marker: **miss** at global route | final-10 at c4ef7d5 |
| placed setup WNS, slow corner, maximum RC, ideal clocks, func | at least 0 | -0.020 ns (one endpoint); +0.088 ns after the tree's repair | final-10 at c4ef7d5 |
| setup WNS after routing, flow's extraction at maximum RC, func | 0 | -1.298 ns routed, -0.641 ns after the ECO | final-10 at c4ef7d5 |
| setup WNS, slow corner, func / capture / shift | 0 | -0.637 / -0.637 ns (8 endpoints, TNS -1.758 ns) / +18.465 ns: **open** | signoff-7 |
| hold WNS, every mode and corner | 0 | +0.045 ns (shift, fast); func fast +0.072 ns | signoff-7 |
| clock insertion, slow, clk_dsp / clk_adc (mean, worst mode) | at most 2.7 ns | 2.610 / 2.220 ns | clock-check on final-10 in signoff-7 |
| clock skew, slow, clk_dsp / clk_adc / clk_cfg (worst mode) | at most 0.6 ns | 0.429 / 0.435 / 0.381 ns | clock-check on final-10 in signoff-7 |
| clk_cfg mean arrival against clk_dsp's, slow, func / shift / capture | within 0.3 ns | 0.085 / 0.113 / 0.148 ns | clock-check on final-10 in signoff-7 |
| clock-pin slew | Liberty limit (own check); 150 ps at typical (sign-off) | worst 0.236 ns against 0.595 ns at slow; 4 pins at 170 ps at typical: **fail** | clock-check and signoff-7 |
| slew, capacitance and fanout | Liberty and SDC limits | 23 slew and 4 capacitance pins at slow, 3 capacitance at typical and fast, no fanout miss: **open** | signoff-7 |
| clock controller: exactly two full fast-clock pulses per capture, none in shift or at mode changes | 0 violations | clk_dsp and clk_adc each: 160 captures over 16 phases and 64 sequences, 320 of 320 capture pulses, 0 violations | `make sims` in the `make signoff` of signoff-7 (RTL of c4ef7d5) |
| idle standard-cell power | at most 15% of full load | 6.8% (5.88 mW against 86.1 mW, typical corner) | idle-power on final-10 in signoff-7 |
| power, sign-off workload | (reported) | 73.8 mW | signoff-7 |
| static IR drop per rail | at most 3% | 0.098% (1.17 mV) with every TopMetal1 strap fed; 0.120% with supply only at assumed TopMetal2 crossings | signoff-7; ir-crossings on final-10 |
| DRC / LVS | clean | clean (main and extra rules, density not checked) / clean (12 of 12) | signoff-7 |
| antenna, routing (opens, shorts, router markers) | clean | clean / clean | signoff-7 |
| scan shift through 16 chains on the final netlist | pass | pass (6,436 registers, 125 to 424 a chain) | scan-shift on final-10 in signoff-7 |
| TopMetal2 spacing | no violation | no TopMetal2 shape | topmetal2-check on final-10 in signoff-7 |
| crossings, structure | listed, clean | pass | signoff-7 |
| hand-off models against flat timing; LEF against database and GDS | within 20 ps; consistent | pass ([runs/handoff.rst](runs/handoff.rst)); pass | handoff checks on final-10 in signoff-7 |

## What is closed and what is open

Closed:
- RTL of every unit at full size, all seven macros, scan ports in the RTL. The freeze was reopened once, for the two-stage branch sums, with signoff-3 as the report, and once for the registered counter clear, with the tree stage's gating misses as the report.
- Reference model and a twelve-run self-checking bench that passes on the RTL and both netlists; coverage in CI.
- A gating bench (`tests/drfe_gating_tb.sv`, an extra bench of the sign-off) that watches the root clock gates and catches five more mutants.
- The flow from synthesis to GDS in our own OpenROAD stages, each saving a database and rerun only when the content of an input changes, timed at sign-off's parasitic corners throughout.
- `make signoff` from a clean clone (signoff-2, signoff-5, signoff-7) builds every stage from the RTL and reaches a verdict.
- Hold in every mode and corner, LVS, DRC, routing, antenna, grid, macros, placement, power, IR drop, equivalence, crossings, structure, the SDC checks, the port budgets and the die goal passed in signoff-7 (26 checks).
- Own checks passing on final-10 in the `make signoff` of signoff-7: clock tree at the corners' parasitics (18 of 18 lines), scan shift, idle power ratio, TopMetal2 spacing, floorplan and scan, clock controller and four-state reset simulations, gating bench, hand-off model and LEF read-back; each fails on its bad case in `tests/cases/`.
- Hand-off views with read-back checks of the models against flat timing and of the LEF against the database and GDS, each failing on its bad case; integration notes for four copies.

Open (each sign-off miss stands in `signoff/pending` with signoff-7's figure and cause):
- Setup: -0.637 ns at the slow corner in func and capture, 8 endpoints inside Farrow lane 0 (TNS -1.758 ns). Placement spreads lane 0 into the channel between the frame-buffer rows ([runs/placement.png](runs/placement.png), orange), and a register there drives 346 fF after the ECO's reroute. The restart fan-out and the detours of signoff-5 are gone.
- Electrical: 23 slew and 4 capacitance pins at the slow corner, 3 capacitance at typical and fast. All but one sit behind three hold buffers that the ECO's last hold repair put on the frame buffers' shared write data after the electrical repair.
- Clocks (fails): 4 register clock pins at 170 ps against 150 ps at the typical corner. The frame buffers' read-stage registers in the channel share a leaf buffer with registers 270 um away across the upper frame-buffer row.
- Global route ends with an overflow of 4 (1 on Metal3, 3 on Metal5), left to the detailed router.
- Mutants at a release: the main bench alone catches 25 of 30 against 26. The four gating mutants change only when the idle gates open and show at no port, and a probe inside the design fails the design check, so only the extra gating bench catches them ([runs/mutants.rst](runs/mutants.rst)).
- `make signoff "SIGNOFF_FLAGS=--record --release"` stops the sign-off step with SIGNOFF ERROR (a release compares with the record, which must be written in a run of its own), so the record and the release run separately.
- The grid has no Metal5 straps over the standard-cell rows, because pdngen refuses Metal5 parallel to the Metal1 rails (PDN-0179). The IR drop with every strap fed says little about the grid; `make ir-crossings` gives the drop with supply only at assumed TopMetal2 crossings ([doc/integration.rst](doc/integration.rst)). DRC did not check density.

## Tools

The project needs the installed `signoff` command (the project's sign-off, and the only verdict that counts), Yosys with `read_slang`, OpenROAD and ORFS (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: `make sims`, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and `signoff run --only lock,design,bench,coverage,mutants,size` |
| `make signoff` | the flow to the GDS where its inputs changed, `signoff run signoff/drfe.toml`, `make handoff` and the own checks with their bad cases; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A release is `signoff run signoff/drfe.toml --release --out build/signoff/release` after that, in a run of its own |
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
