# Asilah-DRFE

`drfe` is the Doppler-tracking VLBI downlink recovery front end of a ground-station back-end ASIC.
It takes one band and polarization from the digitizer receiver as VDIF frames, aligns them, reconciles each frame with station time and the 1 PPS, fills frames that are missing, resamples the samples to station time with two Farrow lanes driven by a predicted delay polynomial, and removes the residual carrier with a rotator and a phase-locked loop.
It is one flat block in IHP SG13G2 at 120 MHz with seven SRAM macros, three clocks plus scan, and three modes (func, shift, capture).
The chip carries four copies, one per band and polarization.

![Layout after the clock tree](runs/layout.png)

The picture is run cts-1 (scripts of commit 50f8ee9 on place-1's database), drawn by `scripts/layout_picture.py` from `build/flow/4_cts.odb`: the frame buffers upright in the south-west, the segment tables in the south-east, the log in the north-east corner, and the TopMetal1 straps.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and results

The block is **not signed off**.
It has been taken through placement and the clock tree; global routing overflows over the frame buffers, and routing, GDS and the whole sign-off run are the next work.
Figures come from the runs in [runs/runs.rst](runs/runs.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| output samples per clk_dsp cycle, full rate, clk_adc 1e-4 fast | at least 1.98 | 1.9847 | bench workload, function-1 at 3fdbb76 |
| loop latency at `out_data` | at most 12 cycles | 11 | bench loop_latency, function-1 at 3fdbb76 |
| bench runs passing | 12 of 12 | 12 of 12 | function-1 at 3fdbb76 |
| RTL lines and branches covered by the bench | at least 90% each | 99.5% and 98.4% | coverage run at 5b0333a |
| mutants caught, all modules | at least 85% of 30 | 83% (25 of 30), open | function-1 at 3fdbb76 |
| mutants caught, control logic | at least 70% of 20 | 80% (16 of 20) | function-1 at 3fdbb76 |
| logic cells after synthesis (no ABC buffers) | planned 62,000 (locked), 31,000 estimated | 45,101 at `TAPS` = 4 | place-1 at 3fdbb76 |
| macro area | at least 995,900 um2 | 995,986 um2 | place-1 at 3fdbb76 |
| die aspect | 1.58 to 1.62 | 1.601 (2251.2 x 1406.2 um) | place-1 at 3fdbb76 |
| utilization at the floorplan | 54% | 54.04% | place-1 at 3fdbb76 |
| setup WNS after placement, slow corner, func / capture / shift | no worse than -0.42 ns | -0.248 / -0.248 / +14.913 ns | place-1 at 3fdbb76 |
| setup after the clock tree, slow, func / capture / shift | 0 at sign-off | -0.563 / -0.563 / +14.485 ns, open | cts-1 at 50f8ee9 |
| hold after the clock tree, func slow / fast, shift slow / fast | 0 at sign-off | +0.057 / +0.038, -0.979 / -0.654 ns, open | cts-1 at 50f8ee9 |
| clock insertion, slow, clk_dsp / clk_adc (mean) | at most 2.7 ns | 3.237 (open) / 2.335 ns | cts-1 at 50f8ee9 |
| clock skew, slow, clk_dsp / clk_adc / clk_cfg | at most 0.6 ns | 0.831 (open) / 0.212 / 0.302 ns | cts-1 at 50f8ee9 |
| clk_cfg mean arrival against clk_dsp's | within 0.3 ns | 0.110 ns | cts-1 at 50f8ee9 |
| global route overflow | 0 | 49,468, open | grt-1 at 50f8ee9 |
| setup and hold at sign-off, extracted, every mode and corner | 0 | not yet run | |
| idle standard-cell power | at most 15% of full load | not yet measured | |
| static IR drop per rail | at most 3% | not yet measured | |
| DRC and LVS | clean | not yet run | |

## What is closed and what is open

Closed:
- RTL of every unit at full size, all seven macros, scan ports in the RTL.
- Reference model and a twelve-run self-checking bench that passes on the RTL.
- The clock controller sweep and the four-state reset simulation (`make sims`), each seen to fail on a case in `tests/cases/`.
- Constraints for the three modes, and the flow through placement with 16 scan chains; `signoff run --early` passes on the placed database in every mode.

Open:
- Mutants: 25 of 30 caught against 26 (`signoff/pending`). The five survivors change only the idle-gate hold or drop a reset that the data-path restart repeats on the first clock edge, so no port shows them ([runs/mutants.rst](runs/mutants.rst)).
- clk_dsp's tree misses its insertion (3.237 ns) and skew (0.831 ns) targets; clk_adc and clk_cfg meet theirs ([runs/clock_tree.rst](runs/clock_tree.rst)).
- Global routing overflows by 49,468, 97% of it over the frame-buffer macros and their 80 um channels, so the floorplan there needs wider channels or blockages. Detailed routing, GDS, the hand-off views (`make handoff` does not exist yet) and the whole sign-off run have not run; `flow/route.tcl` and `flow/finish.tcl` are written but have never been executed.
- Setup after the tree is -0.563 ns at the slow corner, worst at the polynomial engine's `increment1`, which hangs off its `loaded` control and should be pipelined. Shift-mode hold fails by 0.979 ns at the scan outputs, since hold is repaired in func mode only.
- `scan_en` drives 5,875 pins unbuffered, because case analysis hides it from `repair_design`.
- The scan shift simulation, the idle power ratio, the clock-pin slew script, the TopMetal2 spacing check and the IR drop have not been written or run.
- Each miss stands in `signoff/pending` with its figure.
- The grid has no Metal5 straps over the standard-cell rows, because pdngen refuses Metal5 parallel to the Metal1 rails (PDN-0179). The rails join TopMetal1 straps directly; Metal5 straps run over the segment tables and the log only.

The locked planned size (`cells = 62000`) is twice the requirements' estimate of about 31,000 cells.
The design has 45,101 logic cells at `TAPS` = 4, which is within the size check under either figure.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and ORFS (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants,size`, `make sims`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench` |
| `make sims` | clock controller sweep and four-state reset simulation |
| `make place` | synthesis and the flow stages through placement, each into `build/flow/` |
| `make cts`, `make global_route` | the clock tree with its repair, and global routing |
| `make stage-timing STAGE=4_cts` | timing and clock arrivals of a later stage, one session a mode and corner |
| `make timing` | placed timing at the slow corner, one session a mode |
| `make vectors` | regenerates `tb/vectors/` from the reference model |
| `make coefficients` | regenerates the Farrow coefficient package and table |
| `make signoff` | the whole sign-off run (it needs the final database and GDS, which no run has made yet) |

Every flow stage saves a database and reruns only when the content of one of its inputs changes.
`build/` holds every result and is rebuilt from committed files.
