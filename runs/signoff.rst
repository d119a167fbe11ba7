Whole sign-off runs
===================

Whole runs of ``make signoff`` that reached a verdict are listed here, and signoff-10 ran the same steps side by side.
Each ran ``signoff run signoff/drfe.toml -j 8``, then ``make handoff`` and the own checks with their bad cases; in signoff-7 the sign-off step ran on its own after ``make signoff``, and in signoff-9 to signoff-11 beside the hand-off and own checks (below; from 9660ec5 ``make signoff`` runs them so).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - how
     - layout
     - verdict
   * - signoff-1
     - d362a67
     - working tree, stages up to date by their stamps
     - final-3
     - SIGNOFF FAIL: gatesim, structure, crossings, slack, electrical; mutants open
   * - signoff-2
     - 6dd5302
     - clean clone with an empty HOME, every stage built from the RTL, ``SIGNOFF_FLAGS=--record``
     - the flow of final-3 with the ECO's fill fixed
     - SIGNOFF OPEN: slack and electrical open, under pending rows that still gave signoff-1's figures
   * - signoff-3
     - 3aa2ae6
     - working tree, stages up to date by their stamps, ``SIGNOFF_FLAGS=--record``
     - final-5 (`layout <layout.rst>`__, third pass)
     - SIGNOFF FAIL: clocks; slack and electrical open
   * - signoff-5
     - 9edc3ce
     - clean clone with an empty HOME, every stage built from the RTL, ``SIGNOFF_FLAGS=--record``
     - final-7 (`layout <layout.rst>`__, fourth pass)
     - SIGNOFF FAIL: crossings, clocks (a pending row under which nothing failed); slack and electrical open
   * - signoff-7
     - c4ef7d5
     - clean clone with an empty HOME, every stage built from the RTL by ``make signoff "SIGNOFF_FLAGS=--record --release" THREADS=12``, whose sign-off step stopped with SIGNOFF ERROR (a release compares with the record, which must be written in a run of its own); then ``signoff run signoff/drfe.toml -j 10 --record`` in the same clone
     - final-10 (`closure <closure.rst>`__, third attempt)
     - SIGNOFF FAIL: clocks (4 pins at 170 ps at typical); slack and electrical open
   * - release 1.0
     - 56da3ce (the layout of c4ef7d5)
     - ``signoff run signoff/drfe.toml -j 11 --release --out build/signoff/release`` in signoff-7's clone, checked out at 56da3ce, whose record it matched (18 of 18 figures)
     - final-10
     - SIGNOFF FAIL under the release bars: mutants (main bench alone 25 of 30), slack, clocks, electrical (`console <release-1.0.txt>`__)
   * - signoff-8
     - 24f32c3
     - clone with an empty HOME whose ``build/flow`` was seeded with final-10's databases; every stage from the clock tree on built by ``make signoff "SIGNOFF_FLAGS=--record" THREADS=12`` (``signoff run signoff/drfe.toml -j 12 --record``)
     - final-12 (`closure <closure.rst>`__, fourth attempt)
     - SIGNOFF FAIL: clocks (only the pending row ``drfe:clocks``, under which nothing failed; removed, and ``--only clocks`` then passed 27 of 27 items); slack and electrical open

   * - signoff-9
     - fb298d5 (final-15: 9096bd9's stages and fb298d5's setup ECO)
     - clone with an empty HOME whose ``build/flow`` was seeded with final-12's databases; ``make build/flow/6_final.gds THREADS=12`` at 9096bd9, then fast-forwarded to fb298d5 and made again, then ``signoff run signoff/drfe.toml -j 10 --record`` beside ``make handoff`` and the own checks
     - final-15 (`closure <closure.rst>`__, fifth attempt)
     - stopped after 23 checks, once electrical had failed on one pin (300.6 fF against 300 fF); slack 57 of 57 and clocks 27 of 27 had passed; no record (`console <signoff-9.txt>`__)
   * - signoff-10
     - aae7b43
     - signoff-9's clone fast-forwarded to aae7b43; ``make build/flow/6_final.gds THREADS=12`` (setup ECO, finish, GDS), then ``signoff run signoff/drfe.toml -j 11 --record`` beside ``make handoff`` and the own checks with their bad cases
     - final-16
     - SIGNOFF FAIL, 27 checks pass (DRC in 3,849 s, LVS 12 of 12, electrical 28 of 28, clocks 27 of 27, mutants, power 73.4 mW, IR 0.088%): slack (setup -0.003 ns on one endpoint) and antenna (2 nets) fail (`console <signoff-10.txt>`__)
   * - signoff-11
     - cb7ed94
     - clean clone of 3f5db4c with an empty HOME, ``make build/flow/5_eco_shift.spef THREADS=12`` (every stage from the RTL to the shift ECO's extraction), then fast-forwarded to cb7ed94 and ``make signoff SIGNOFF_FLAGS=--record THREADS=11`` (setup ECO, antenna stage, finish, GDS, then ``signoff run signoff/drfe.toml -j 11 --record`` with ``make handoff`` and the own checks beside it)
     - final-18 (`closure <closure.rst>`__, sixth attempt)
     - **SIGNOFF PASS**, 29 checks pass (DRC in 3,380 s, LVS 12 of 12, slack 57 of 57, electrical 28 of 28, clocks 27 of 27, antenna, mutants, power 73.4 mW, IR 0.088%; frozen, rebuilt, levels, faults and record not applicable), record written (`console <signoff-11.txt>`__)
   * - signoff-12
     - 7348183
     - clone of aeeb1a3 (not with an empty HOME), every stage from the RTL, fast-forwarded as the scripts changed (cbd5e80 from the tree stage, 3ad4be0 from global route to the shift ECO, 54f175a for a first setup ECO, 7348183 for the clock ECO and every stage after it), each stage rebuilt where its inputs' content changed, then ``make signoff SIGNOFF_FLAGS=--record THREADS=11``
     - final-19 (`clock insertion <clock_insertion.rst>`__)
     - **SIGNOFF PASS**, 28 checks pass (DRC in 1,518 s, LVS 12 of 12, slack 57 of 57, electrical 28 of 28, clocks 27 of 27, antenna, mutants with the main bench alone at 26 of 30, power 75.1 mW, IR 0.10%; lock, frozen, rebuilt, levels, faults and record not applicable, the lock because the clone had no lock copy to compare with), record written (`console <signoff-12.txt>`__, the lock's line left out); ``make signoff`` ended with status 1 on the own clock check (insertion and clk_cfg gap, in ``signoff/pending``) and the scan shift check (fixed in bf74c06 and passed on the same netlist)

   * - signoff-13
     - cbe50cd
     - clean clone of 6820ca2 placed beside the lock copy (so the lock check applied), every stage from the RTL, fast-forwarded as the RTL and the scripts changed (082f4a6 from synthesis, afa04f7 from its new second skew round, 173d957, a02f620, 925ee2a and cbe50cd from the clock ECO on), then ``make signoff SIGNOFF_FLAGS=--record THREADS=11``, stopped after its slack check
     - final-20 before the setup ECO's change
     - stopped: slack fails (setup -0.062 ns at one endpoint, ``u_lane0.g_component[0].g_branch[2].partial[35]``, func and capture); the checks that had ended before it passed (`console <signoff-13.txt>`__)
   * - signoff-14
     - 4f2830d
     - the same clone fast-forwarded to 4f2830d (setup ECO and every stage after it), then ``make signoff SIGNOFF_FLAGS=--record THREADS=11``
     - final-20 (`clock insertion <clock_insertion.rst>`__)
     - **SIGNOFF PASS**, 29 checks pass (DRC in 1,454 s, LVS 12 of 12, slack 57 of 57, electrical 28 of 28, clocks 27 of 27, antenna, mutants with the main bench alone at 25 of 30 and 16 of 20, power 74.4 mW, IR 0.09%; frozen, rebuilt, levels, faults and record not applicable), record written (`console <signoff-14.txt>`__); ``make signoff`` ended with status 0, every own check passing and every bad case failing
   * - signoff-15
     - 6876438
     - clean clone of f8dfd44 (issue 27's RTL) placed beside the lock copy, every stage from the RTL to the GDS with no stage run twice, then fast-forwarded to 6876438 (tests and documents only, no flow input changed) and ``make signoff SIGNOFF_FLAGS=--record THREADS=10``
     - final-21 (`clock insertion <clock_insertion.rst>`__)
     - **SIGNOFF PASS**, 29 checks pass (DRC in 1,446 s, LVS 12 of 12, slack 57 of 57, electrical 28 of 28, clocks 27 of 27, antenna, mutants with the main bench alone at 25 of 30 and 17 of 20, gatesim 24 of 24, power 73.1 mW, IR 0.11%; frozen, rebuilt, levels, faults and record not applicable), record written (`console <signoff-15.txt>`__); ``make signoff`` ended with status 0, every own check passing and every bad case failing
   * - signoff-16
     - f7744f7
     - clean clone of f7744f7 (issue 31's RTL) placed beside the lock copy, every stage from the RTL to the GDS with no stage run twice, then ``make signoff SIGNOFF_FLAGS=--record THREADS=10``
     - final-22 (`clock insertion <clock_insertion.rst>`__)
     - **SIGNOFF PASS**, 29 checks pass (DRC in 1,974 s, LVS 12 of 12, slack 57 of 57, electrical 28 of 28, clocks 27 of 27, antenna, mutants with the main bench alone at 26 of 30 and 17 of 20, gatesim 24 of 24, power 75.6 mW, IR 0.087%; frozen, rebuilt, levels, faults and record not applicable), record written and then replaced by signoff-17's (`console <signoff-16.txt>`__); ``make signoff`` ended with status 1 on the own clock check alone (clk_dsp's latest sink 2.709 ns in func and capture, 2.753 ns in shift, over the 2.7 ns cap), every other own check passing and every bad case failing
   * - signoff-17
     - 7330df4
     - the clone of final-22 fast-forwarded to 2b8ecee, ``make gds`` (the second skew round and every stage after it), then fast-forwarded to 7330df4 (own checks and documents, no flow input changed) and ``make signoff SIGNOFF_FLAGS=--record THREADS=10``
     - final-23 (`clock insertion <clock_insertion.rst>`__)
     - **SIGNOFF PASS**, 29 checks pass (DRC in 1,700 s, LVS 12 of 12, slack 57 of 57, electrical 28 of 28, clocks 27 of 27, antenna, mutants with the main bench alone at 26 of 30 and 17 of 20, gatesim 24 of 24, power 75.7 mW, IR 0.087%; frozen, rebuilt, levels, faults and record not applicable), record written (`console <signoff-17.txt>`__); ``make signoff`` ended with status 0 in 52 minutes, every own check passing (the clock check on all 18 lines, ``make dropout-limit-gates`` on final-23's netlist) and every bad case failing
   * - signoff-18
     - 2eeb899
     - clean clone of 8e41e7e (the RTL and flow of final-23) on a new machine, every stage from the RTL to the GDS, then fast-forwarded to 2eeb899 (the idle run's reads beside half a write and ``make bench-bad``, no flow input changed) and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on cores 0 to 11
     - final-24
     - **SIGNOFF PASS**, 29 checks pass (DRC in 4,047 s, LVS 12 of 12, slack 57 of 57, electrical 28 of 28, clocks 27 of 27, antenna, mutants with the main bench alone at 25 of 30 and 17 of 20, gatesim 24 of 24, power 75.7 mW, IR 0.087%; frozen, rebuilt, levels, faults and record not applicable), record written and equal to signoff-17's line for line (`console <signoff-18.txt>`__); ``make signoff`` ended with status 0 in 93 minutes, every own check passing (the clock check on all 18 lines with final-23's figures, ``make dropout-limit-gates`` and ``make bench-bad``) and every bad case failing

``runs/signoff.csv`` holds the figures recorded by signoff-17 and again, unchanged, by signoff-18, and `signoff-18.txt <signoff-18.txt>`__, `signoff-17.txt <signoff-17.txt>`__, `signoff-16.txt <signoff-16.txt>`__, `signoff-15.txt <signoff-15.txt>`__, `signoff-14.txt <signoff-14.txt>`__, `signoff-13.txt <signoff-13.txt>`__ (stopped), `signoff-12.txt <signoff-12.txt>`__, `signoff-11.txt <signoff-11.txt>`__, `signoff-10.txt <signoff-10.txt>`__, `signoff-9.txt <signoff-9.txt>`__ (stopped), `signoff-8.txt <signoff-8.txt>`__, `signoff-7.txt <signoff-7.txt>`__, `signoff-5.txt <signoff-5.txt>`__ and `signoff-3.txt <signoff-3.txt>`__ hold the console output of each, less the notes.
signoff-18's sign-off step took 68 minutes on 8 threads (DRC, gatesim and mutants side by side, the last ending at 4,094 s), with the hand-off views and own checks beside it on 4 and, for its first 30 minutes, ``.ci/run`` of a clean clone on cores 12 to 14; its timing, clock and power figures are signoff-17's, so the table below stands for both. The clone's flow took 156 minutes by the stage times on this machine, against 63 for final-22 on the earlier one, with the same slacks and overflow at every stage.
signoff-17's sign-off step took 33 minutes, most of it in gatesim (1,957 s), mutants (1,735 s) and DRC (1,700 s) side by side, on 10 threads with the hand-off views and own checks beside it on 4; the stages from the second skew round on took 34 minutes by the stage times on 12 threads.
signoff-16's sign-off step took 33 minutes, most of it in gatesim (1,839 s), DRC (1,974 s) and mutants (1,781 s) side by side, on 10 threads with the hand-off views and own checks beside it on 4; the clone's flow took 63 minutes from the RTL to the GDS by the stage times (4 threads to placement, 12 after it).
signoff-15's sign-off step took 34 minutes, most of it in gatesim (1,603 s), DRC (1,446 s, clean, density not checked) and mutants (1,496 s) side by side, on 10 threads with the hand-off views and own checks beside it on 4; the clone's flow took 51 minutes from the RTL to the GDS by the stage times (4 threads to placement, 12 after it).
signoff-14's sign-off step took 33 minutes, most of it in DRC (1,454 s, clean, density not checked), on 11 threads with the hand-off views and own checks beside it on 4; the clone's flow took 24 minutes from the RTL through detailed routing (4 threads to the global route, 12 after it), and the stages from the clock ECO on took 35 to 45 minutes each time they ran.
signoff-12's sign-off step took 36 minutes, most of it in DRC (1,518 s, clean, density not checked), on 11 threads with the hand-off views and own checks beside it on 4.
signoff-11's sign-off step took 56 minutes, most of it in DRC (3,380 s, clean, density not checked), on 11 threads with the hand-off views and own checks beside it on 4; the clone's flow took 2 hours 6 minutes from the RTL to the shift ECO's extraction on 4 threads to placement and 12 after it, and the setup ECO, antenna stage, finish and GDS 58 minutes more.
signoff-10's sign-off step took 64 minutes, most of it in DRC (3,849 s, clean, density not checked), on 11 cores beside the own checks.
signoff-8's sign-off step took about an hour, most of it in DRC (3,519 s), on 12 cores; the stages from the tree on took 2 hours 20 minutes on 12 threads (8,433 s by the stage times).
signoff-7's sign-off step took 72 minutes, 71 of them in DRC (4,274 s), on 10 cores beside the own checks of the same clone; the flow took about three hours on 4 threads to placement and 12 after it.
signoff-5's checks and figures against their causes are in `closure <closure.rst>`__; the sign-off part took 56 minutes of DRC (3,365 s) in a run of about four hours from the clone, on a machine shared with two other layout runs.
The first attempt at signoff-2, a clean clone of b9545c9, stopped in the ECO: its antenna round placed fill, and the stage then placed fill again over it (DPL-0033); commit 6dd5302 takes the fill out first.
The sign-off part of each run took about 65 minutes on a shared machine, most of it in DRC (3,966 s in signoff-3).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (clean clone, 6dd5302)
     - signoff-3 (final-5, 3aa2ae6)
   * - lock, design, size, structure, crossings, bench, coverage
     - pass
     - pass; 99.5% of lines and 98.4% of branches
   * - gatesim, equiv, rtl
     - pass
     - pass; in rtl, 75 of 19,724 compare points rest on 20,000 random cycles
   * - mutants
     - pass (28 of 30, control 18 of 20, with the gating bench)
     - pass, the same; 25 of 30 and 16 of 20 by the main bench alone, which binds at a release
   * - placement, macros, grid, goals
     - pass
     - pass; 54,931 cells, 894,913 um\ :sup:`2`, 61.3% of the core with the macros; aspect 1.601
   * - routing, antenna
     - pass
     - pass; no router marker, 2.89 m of wire, 359,524 vias
   * - power, ir
     - pass
     - pass; 67.9 mW on the workload (typical corner), 0.19% drop (2.2 mV)
   * - drc, lvs
     - pass
     - pass; no marker, density not checked; every pin and port on its net
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - clocks
     - pass
     - fail: 24 register clock pins over 150 ps of slew at the typical corner, worst 540 ps
   * - slack
     - open: setup -1.010 ns (107 endpoints, TNS -23.3 ns); hold -0.032 ns (func fast, 4 endpoints) and -0.244 ns (shift fast, 37)
     - open: setup -0.702 ns at the slow corner in func and capture (171 endpoints, TNS -38.9 ns); hold met everywhere
   * - electrical
     - open: 66 slew, 27 capacitance and 9 fanout pins over at the slow corner
     - open: 68 slew and 13 capacitance pins over at the slow corner, 38 slew at typical, 4 at fast; no fanout miss

The IR drop is static, with every TopMetal1 strap fed as a supply pin; the chip's feed points are not known yet, so the figure says little about the grid.

Timing of signoff-17
--------------------

Worst slack in ns (final-23, 7330df4; final-24 at 2eeb899 in signoff-18 gave the same figures), the sign-off's figures (setup counts recovery and output paths too); no endpoint misses in any mode or corner.
The worst setup path at the slow corner runs from ``u_poly_engine.last`` to ``u_poly_engine.phase_odd[31]`` in the polynomial engine, and the worst hold path at the fast corner from ``u_registers.response_rdata[26]`` to ``u_axi_slave.response_rdata_first[26]`` in shift mode, where scan_clk clocks both.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.265
     - +2.667
     - +3.117
     - +0.134
     - +0.098
     - +0.059
   * - capture
     - +0.265
     - +2.667
     - +3.117
     - +0.250
     - +0.140
     - +0.076
   * - shift
     - +16.229
     - +18.854
     - +20.325
     - +0.049
     - +0.035
     - +0.010

The hold margin of 10 ps in shift is the thinnest of the recent layouts (signoff-16: 14 ps, signoff-15: 42 ps).

Timing of signoff-16
--------------------

Worst slack in ns (final-22, f7744f7), the sign-off's figures (setup counts recovery and output paths too); no endpoint misses in any mode or corner.
The worst setup path at the slow corner runs from ``u_lane0.g_component[0].offset_tap[17]`` to ``u_lane0.g_component[0].g_branch[1].partial[30]`` in Farrow lane 0, and the worst hold path at the fast corner from ``u_registers.response_rdata[26]`` to ``u_axi_slave.response_rdata_first[26]`` in shift mode, where scan_clk clocks both.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.241
     - +2.691
     - +3.131
     - +0.145
     - +0.066
     - +0.021
   * - capture
     - +0.241
     - +2.691
     - +3.131
     - +0.145
     - +0.066
     - +0.021
   * - shift
     - +16.233
     - +18.854
     - +20.321
     - +0.059
     - +0.041
     - +0.014

Timing of signoff-15
--------------------

Worst slack in ns (final-21, 6876438), read from the sign-off's setup and hold reports; no endpoint misses in any mode or corner.
The worst setup path at the slow corner runs from ``u_lane0.g_component[0].offset_tap[16]`` to ``u_lane0.g_component[0].g_branch[1].partial[30]`` in Farrow lane 0, and the worst hold paths at the fast corner from ``u_registers.response_toggle`` to ``u_axi_slave.response_toggle_first`` in shift mode, where scan_clk clocks both, and from the ``adc_data[31]`` port to ``u_aligner.word[31]`` in func.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.005
     - +2.735
     - +3.144
     - +0.192
     - +0.115
     - +0.051
   * - capture
     - +0.005
     - +2.735
     - +3.144
     - +0.231
     - +0.115
     - +0.051
   * - shift
     - +16.571
     - +19.088
     - +20.509
     - +0.127
     - +0.075
     - +0.042

The setup margin of 5 ps is the thinnest of the recent layouts (final-20: 53 ps); the flow's own figure after the setup ECO was +0.043 ns, with the ECO's new nets not yet extracted.

Timing of signoff-14
--------------------

Worst slack in ns (final-20, 4f2830d), read from the sign-off's setup and hold reports; no endpoint misses in any mode or corner.
The worst setup path at the slow corner runs from the frame buffer's macro 2 to ``u_frame_buffer.capture[57]``, and the worst hold path at the fast corner from ``u_event_log.macro_data[53]`` into the event log macro.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func and capture
     - +0.053
     - +2.754
     - +3.165
     - +0.133
     - +0.070
     - +0.013
   * - shift
     - +16.603
     - +19.071
     - +20.459
     - +0.133
     - +0.070
     - +0.013

Timing of signoff-12
--------------------

Worst slack in ns (final-19, 7348183), read from the sign-off's setup and hold reports; no endpoint misses in any mode or corner.
The worst setup path at the slow corner ends at Farrow lane 0's ``g_branch[1].partial[30]``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func and capture
     - +0.131
     - +2.654
     - +3.095
     - +0.144
     - +0.054
     - +0.024
   * - shift
     - +16.211
     - +18.878
     - +20.358
     - +0.144
     - +0.054
     - +0.024

Timing of signoff-11
--------------------

Worst slack in ns (final-18, cb7ed94); no endpoint misses in any mode or corner. The worst setup path at the slow corner runs from Farrow lane 0's ``offset_tap[20]`` to ``g_branch[2].partial[29]``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.063
     - +2.759
     - +3.159
     - +0.210
     - +0.158
     - +0.070
   * - shift
     - +18.501
     - +20.213
     - +21.195
     - +0.189
     - +0.138
     - +0.076
   * - capture
     - +0.063
     - +2.759
     - +3.159
     - +0.210
     - +0.158
     - +0.070

Timing of signoff-10
--------------------

Worst slack in ns (final-16, aae7b43), TNS in brackets where setup misses; signoff-9 (final-15) read the same within 5 ps, except setup at slow: +0.025 in func and capture, +18.509 in shift:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.003 (1 endpoint, TNS -0.003)
     - +2.758
     - +3.159
     - +0.210
     - +0.160
     - +0.071
   * - shift
     - +18.501
     - +20.214
     - +21.195
     - +0.189
     - +0.138
     - +0.076
   * - capture
     - -0.003 (1 endpoint, TNS -0.003)
     - +2.758
     - +3.159
     - +0.210
     - +0.160
     - +0.071

Timing of signoff-8
-------------------

Worst slack in ns (final-12, 24f32c3), TNS in brackets where setup misses:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.694 (15 endpoints, TNS -5.56)
     - +2.700
     - +3.132
     - +0.221
     - +0.161
     - +0.071
   * - shift
     - +18.399
     - +20.157
     - +21.165
     - +0.208
     - +0.150
     - +0.075
   * - capture
     - -0.694 (15 endpoints, TNS -5.56)
     - +2.700
     - +3.132
     - +0.221
     - +0.161
     - +0.071

Timing of signoff-3
-------------------

Worst slack in ns from the sign-off's own extraction (its slow corner takes 1.12 times the extracted capacitance):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.702
     - +2.460
     - +2.998
     - +0.175
     - +0.130
     - +0.077
   * - shift
     - +15.293
     - +18.365
     - +20.108
     - +0.175
     - +0.130
     - +0.065
   * - capture
     - -0.702
     - +2.460
     - +2.998
     - +0.175
     - +0.130
     - +0.077

The worst setup paths run from ``offset_tap`` to ``branch2`` in the Farrow lanes, through the one-cycle CSD adder tree of each branch filter (``u_lane0.g_component[0].offset_tap[21]`` to ``branch2[55]``, -0.702 ns).
The fraction products follow (``u_lane1.mu[31]`` to ``h2_low[23]``, -0.663 ns), where each fraction register drove its multiplies through four ``sg13g2_buf_1`` fan-out buffers.
An earlier version of this record named the fraction fan-out as the cause of the worst paths; that was the flow's worst path on its nominal extraction, not the sign-off's.
The ECO repaired only the worst endpoint, and the flow's extraction read -0.356 ns where the sign-off reads -0.702 ns (see `correlation <correlation.rst>`__).
Against signoff-1, the worst setup slack moved from -1.043 ns to -0.702 ns, and every hold miss is gone: hold was repaired on the routed database with a 0.1 ns margin in func mode and again in a session that reads the shift constraints.

The electrical misses have three causes, each found in the final-5 database:

* The 26 clock-gate clones of the tree stage hang on the scan_en net of the gate they copy. One net drives 29 SCE pins across the die from a ``sg13g2_buf_1`` (4.25 ns of slew), because case analysis holds scan_en at 0 and the ECO's ``repair_design`` left the net alone.
* Frame-buffer ``A_DIN`` pins are driven by small repair buffers over wires that detour round the macros (1.2 ns at the typical corner, against the SRAM's 0.476 ns).
* Frame-buffer capture registers drive up to 329 fF, against 300 fF, where the ECO's 10% margin did not cover the sign-off's 12% on capacitance.

The clock-pin slew miss comes from the tree builder: in a small gated tree it places buffers at the branch points of its H-tree, and 45 buffers that drive only registers stand more than 100 um from them (up to 385 um).

Clock trees of final-5
----------------------

``make clock-check`` on final-5 in signoff-3, parasitics from ``6_final.spef`` (``build/checks/clocks/report.txt``), mean arrival and skew over every sink, macro clock pins included, in ns:

.. list-table::
   :header-rows: 1

   * - tree
     - func slow
     - func fast
     - shift slow
     - capture slow
   * - clk_dsp
     - 2.449 / 0.422
     - 1.115 / 0.327
     - 2.450 / 0.422
     - 2.449 / 0.422
   * - clk_adc
     - 2.228 / 0.403
     - 1.019 / 0.181
     - 2.169 / 0.462
     - 2.228 / 0.403
   * - clk_cfg
     - 2.703 / 0.402, 0.254 after clk_dsp
     - 1.167 / 0.191, 0.052 after
     - 2.685 / 0.422, 0.234 after
     - 2.685 / 0.422, 0.235 after

All 18 lines pass: insertion at most 2.7 ns, skew at most 0.6 ns and clk_cfg within 0.3 ns of clk_dsp, in every mode and at both corners.
The worst clock-pin slew is 0.427 ns against the Liberty limit of 0.595 ns at the slow corner; the sign-off's 150 ps at the typical corner is missed on 24 pins (above).
In final-3 the same check failed 13 of 18 lines (clk_dsp 2.963 / 1.181 ns in func slow, clk_cfg 1.166 ns before clk_dsp in shift).

Own checks
----------

On final-5 in signoff-3; each bad case failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - result on the final layout
     - bad case
   * - scan shift (``make scan-shift``)
     - pass: 16 chains of 125 to 417 registers as described, 5,799 reset values, Verilator from two random starts and Icarus four-state
     - fails on two registers of chain 2 swapped
   * - idle power (``make idle-power``)
     - pass: 0.0724 (5.71 mW idle against 78.82 mW workload in standard cells, typical corner, 3,072-cycle windows)
     - fails with the idle gates held open (0.2876 on the final layout)
   * - TopMetal2 spacing (``make topmetal2-check``)
     - pass: the GDS has no TopMetal2 shape
     - fails on two 6 um lines 4 um apart over 80 um
   * - clock tree (``make clock-check``)
     - pass: 18 of 18 lines (above)
     - fails on delay cells ahead of 21 clk_adc sinks and a weak clock buffer (18 of 24 lines)
   * - floorplan and scan, clock controller, four-state reset
     - pass
     - each fails on its case in ``tests/cases/``

In signoff-2 the own checks gave the figures of final-3 again: the clock check failed 13 of 18 lines (clk_dsp 2.963 / 1.181 ns, clk_adc 2.566 / 0.656 ns at the slow corner in func), the idle ratio was 0.0791, and scan shift, TopMetal2, the floorplan and both simulations passed; every bad case failed.
The whole clean-clone run took 2 hours 55 minutes, from the clone to the last own check, on a machine shared with other runs.

The hand-off views (``make handoff``) were written from final-5; the timing models' own sessions read -0.349 ns of setup and +0.154 / +0.090 ns of hold (slow / fast) in func mode with the flow's extraction.
