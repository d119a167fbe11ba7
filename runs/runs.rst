Runs
====

One row per run that reached a stage.
Timing is at the slow corner with 5% OCV and the SDC's uncertainty, in func mode unless a column says otherwise; hold before the clock tree is with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - synth-1
     - 4e3df2d
     - synthesis, ``TAPS`` = 6
     -
     -
     -
     -
     -
     - about 47,900 logic cells
     - `synthesis <synthesis.rst>`__
   * - place-0
     - 9544d37 (flow), RTL of 3ee23c4
     - placement, before the repair rework
     - -1.249
     - -5.556
     - -0.637
     - not routed
     - not routed
     -
     - `placement <placement.rst>`__
   * - place-1
     - 3fdbb76
     - placement (clean clone, ``make ci``)
     - -0.248 (capture -0.248, shift +14.913)
     - -1.277
     - -0.640
     - not routed
     - not routed
     - 788,716 (57.8% with macros)
     - `placement <placement.rst>`__, `excerpt <place-1.txt>`__
   * - function-1
     - 3fdbb76
     - bench and mutants (clean clone, ``make ci``)
     -
     -
     -
     -
     -
     -
     - `mutants <mutants.rst>`__
   * - cts-1
     - 50f8ee9 (scripts), on place-1's database
     - clock tree and repair at both corners
     - -0.563 (capture -0.563, shift +14.485)
     - -24.127
     - +0.057 func, -0.979 shift
     - not routed
     - not routed
     -
     - `clock tree and global route <clock_tree.rst>`__, `excerpt <cts-1.txt>`__
   * - grt-1
     - 50f8ee9, on cts-1's database
     - global route, stopped in antenna repair
     -
     -
     -
     - 49,468
     - not routed
     -
     - `clock tree and global route <clock_tree.rst>`__, `excerpt <global_route-1.txt>`__
   * - place-2
     - 2db523d (floorplan of its first draft), RTL of 3ee23c4
     - placement, frame buffers unturned beside the segment tables
     - +0.013 (shift +16.179)
     - 0
     - -0.643
     - not routed
     - not routed
     -
     - `layout <layout.rst>`__
   * - cts-2
     - on place-2's database
     - clock tree and repair, shift hold repaired
     - -0.586
     - -57.604
     - +0.007 func, +0.041 shift
     - not routed
     - not routed
     -
     - `layout <layout.rst>`__
   * - grt-2
     - on cts-2's database
     - global route
     -
     -
     -
     - 5,365
     - not routed
     -
     - `layout <layout.rst>`__
   * - place-3
     - 2db523d
     - placement, segment tables under the log
     - -0.024 (shift +15.841)
     - -0.029
     - -0.563
     - not routed
     - not routed
     -
     - `layout <layout.rst>`__
   * - cts-3
     - 2db523d
     - clock tree with early-branch balancing, func and shift hold repair
     - -0.250
     - -6.881
     - +0.043 func, +0.043 shift
     - not routed
     - not routed
     -
     - `layout <layout.rst>`__
   * - grt-3
     - 2db523d
     - global route and antenna repair
     - -1.104 (global-route parasitics)
     - -139.944
     - -0.760
     - 0
     - not routed
     -
     - `layout <layout.rst>`__
   * - route-3
     - 56ac191
     - detailed route
     - -0.792 (extracted)
     - -4.561
     - -0.647 slow, -0.493 fast
     - 0
     - 0 router markers
     -
     - `layout <layout.rst>`__
   * - eco-3, final-3
     - d362a67
     - ECO on the routed database, finishing, GDS
     - -1.043 (sign-off)
     - -23.78
     - -0.053 fast, -0.235 shift fast
     - 0
     - 0 (kit deck)
     - 886,166 (61.0% with macros)
     - `whole sign-off <signoff.rst>`__
   * - signoff-1
     - d362a67
     - whole sign-off and own checks on final-3
     - -1.043
     - -23.78
     - -0.235
     - 0
     - 0
     - 886,166
     - `whole sign-off <signoff.rst>`__, `excerpt <signoff-1.txt>`__
   * - crossings-1
     - 5c87f42
     - ``signoff --only structure,crossings`` on final-3
     -
     -
     -
     -
     -
     -
     - `whole sign-off <signoff.rst>`__
   * - function-2
     - 2003df6
     - ``signoff --only lock,design,bench,gatesim,coverage,mutants`` on final-3's netlists
     -
     -
     -
     -
     -
     -
     - `whole sign-off <signoff.rst>`__
   * - function-3
     - 2f615f0
     - ``signoff --only lock,design,bench,coverage,mutants`` with the gating bench: mutants 28 of 30, control 18 of 20
     -
     -
     -
     -
     -
     -
     - `mutants <mutants.rst>`__
   * - cts-5
     - 3aa2ae6
     - clock tree with gate clones, port buffers and split nets; func and shift hold repair
     - -0.321
     - -8.580
     - +0.042 func, +0.042 shift
     - not routed
     - not routed
     -
     - `layout <layout.rst>`__
   * - grt-5
     - 3aa2ae6
     - global route and antenna repair
     - -1.003 (global-route parasitics)
     - -132.9
     - -0.298
     - 0
     - not routed
     -
     - `layout <layout.rst>`__
   * - route-5
     - 3aa2ae6
     - detailed route; clock-skew stage (no change needed)
     - -1.119 (extracted)
     - -6.754
     - -0.241 slow, -0.165 fast
     - 0
     - 0 router markers
     -
     - `layout <layout.rst>`__
   * - eco-5, final-5
     - 3aa2ae6
     - timing ECO, shift-hold ECO, finishing, GDS
     - -0.356 (extracted, before the shift ECO)
     - -3.044
     - +0.071 slow
     - 0
     -
     -
     - `layout <layout.rst>`__
   * - signoff-2
     - 6dd5302
     - clean clone: every stage from the RTL, whole sign-off, views and own checks
     - -1.010
     - -23.29
     - -0.032 func fast, -0.244 shift fast
     - 0
     - 0
     -
     - `whole sign-off <signoff.rst>`__
   * - signoff-3
     - 3aa2ae6
     - whole sign-off, views and own checks on final-5
     - -0.702
     - -38.94
     - +0.065 (shift fast)
     - 0
     - 0
     - 894,913 (61.3% with macros)
     - `whole sign-off <signoff.rst>`__, `excerpt <signoff-3.txt>`__
   * - final-6, signoff-4
     - 3aa2ae6 with uncommitted ECO changes
     - leaf buffers moved, ``scan_en`` freed and 20% margins in the ECO; targeted sign-off without DRC
     - -0.834
     - -36.65
     - met
     - 0
     - not run
     -
     - `layout <layout.rst>`__
   * - place-5a
     - 1ed76a1 without the macro-input buffers, RTL of 23184ce
     - placement with estimates scaled to sign-off's corners, old Farrow lanes
     - +0.007
     - 0
     - -0.546 (ideal clocks)
     -
     -
     - 666,870 at the floorplan (53.87%)
     - this table
   * - cts-5b
     - as place-5a, with the tree-stage changes of 1ed76a1
     - tree and repair, global route
     - -2.270 after the tree's repair, -3.078 at global route
     - -30.0, -209.5
     - -0.356 at global route
     - 0
     -
     -
     - this table: the setup repair strung 60 buffers in a row into a lane's fraction register
   * - cts-5c
     - 1ed76a1 to c08fd37, RTL of 23b0db7
     - tree and repair, global route, three times
     - -0.365 after the tree's repair; at global route -7.672, then -8.950, then -5.471
     - -2.0; -451.8, -278.0, -237.9
     - +0.121 after the tree's repair
     - 34, 44, 28
     -
     - 702,804 at the floorplan (55.04%)
     - this table: leaf buffers moved onto macros (first), a gate's tree round a frame-buffer row (second), a frame-buffer capture mux driving 0.48 pF on global routes (third)
   * - final-7
     - 9edc3ce, clean clone (run signoff-5)
     - every stage from the RTL; ECO after routing
     - +0.014 placed, +0.067 after the tree, -5.705 at global route, -5.29 routed, -1.31 after the ECO (extracted), -1.439 in signoff-5
     - 0 placed, -184.5 at global route, -38.58 in signoff-5
     - +0.027 in signoff-5
     - 40
     - 0
     - 704,475 at the floorplan (55.09%), 945,092 final
     - `layout <layout.rst>`__, `closure <closure.rst>`__
   * - final-8
     - f592947, working tree, from final-7's tree stage
     - global route with electrical repair, detailed route
     - -0.975 at global route, -1.04 routed (extracted), -0.455 on the ECO's estimate, -1.492 in signoff-6 (targeted, without DRC)
     - -133.5 at global route, -27.12 in signoff-6
     - met in signoff-6
     - 38
     - not run
     -
     - `layout <layout.rst>`__, `closure <closure.rst>`__
   * - final-9
     - c4ef7d5's scripts with eight late threads, working copy from final-7's synthesis and floorplan
     - placement, tree and repair, global route
     - -0.020 placed, +0.088 after the tree's repair, -0.965 at global route
     - -0.02 placed (one endpoint), 0 after the tree, -115.7 at global route
     - +0.036 after the tree (fast)
     - 0
     -
     -
     - `closure <closure.rst>`__: no ``sg13g2_buf_1`` left; the restart fan-out is a chain of five ``sg13g2_buf_2`` (+0.35 ns at global route)
   * - final-10
     - c4ef7d5, clean clone (run signoff-7)
     - every stage from the RTL; ECO after routing
     - -0.020 placed, +0.088 after the tree, -0.965 at global route, -1.298 routed, -1.366 after the clock-skew stage, -0.641 after the ECO (extracted), -0.637 in signoff-7
     - -0.02 placed, -115.7 at global route, -11.00 routed, -1.78 after the ECO, -1.758 in signoff-7
     - +0.045 in signoff-7
     - 4
     - 0
     - 963,870 final (sign-off figure cell_area_um2, 9.6387e+05)
     - `closure <closure.rst>`__
   * - final-11
     - 1fde4ad, clean clone
     - every stage from the RTL to global route, stopped there
     - +0.008 placed, -1.888 at global route
     - 0 placed, -97.8 at global route
     - -0.171 at global route (fast, before hold repair)
     - 1,745
     -
     -
     - `closure <closure.rst>`__: the frame-buffer channel blocked during global placement beyond an 18 um band; overflow at the west edge of the segment tables; reverted in 24f32c3
   * - place-k
     - 1fde4ad's tree stage on a channel blockage beyond a 30 um band and a placement density of 0.65, working copy from final-10's floorplan, 3 threads after placement
     - placement, tree and repair, global route
     - +0.009 placed, -0.979 at global route
     - 0 placed, -133.5 at global route
     - -0.288 at global route (fast, before hold repair)
     - 84
     -
     -
     - `closure <closure.rst>`__
   * - final-12
     - 24f32c3, clone with an empty HOME whose ``build/flow`` was seeded with final-10's databases (run signoff-8)
     - every stage from the clock tree on; ECO after routing
     - -0.020 placed (final-10's), +0.088 after the tree, -1.243 at global route, -0.666 after the clock-skew stage, -0.692 after the ECO (extracted), -0.694 in signoff-8
     - -0.02 placed, -118.2 at global route, -2.555 after the clock-skew stage, -5.527 after the ECO, -5.56 in signoff-8
     - +0.071 in signoff-8
     - 4
     - 0
     - 962,855 final (sign-off figure cell_area_um2)
     - `closure <closure.rst>`__
   * - final-13
     - 8d41e05, clean clone with an empty HOME
     - every stage from the RTL to global route, stopped there
     - -0.020 placed, +0.088 after the tree
     - -0.02 placed
     -
     - 10,240 on the first route, 13,238 on the second
     -
     -
     - `closure <closure.rst>`__: 258 macro read-data registers moved to their pins before the scan chains; reverted in cec055d
   * - e1b
     - working copy of cec055d's ECO on final-12's ``5_clock``, 3 threads
     - ECO and its extraction
     - -0.296 ECO estimate, -0.238 extracted
     -
     - +0.051 ECO estimate (fast)
     -
     -
     -
     - `closure <closure.rst>`__: the ECO without ``repair_design`` and with setup repair by sizing only (e1, antenna diodes off their nets, stopped on RSZ-0074)
   * - final-14
     - cec055d, clone with an empty HOME seeded with final-12's databases
     - clock-skew stage and the ECO's repair, stopped there
     - -0.298 after the clock-skew stage, +0.052 ECO estimate
     - -1.364 after the clock-skew stage, 0 ECO estimate
     - +0.050 ECO estimate (fast)
     -
     -
     -
     - `closure <closure.rst>`__: clk_dsp skew 0.923 ns, macro clock pins 0.45 ns below the window
   * - final-15
     - 9096bd9 and fb298d5's setup ECO, clone with an empty HOME seeded with final-12's databases (run signoff-9)
     - every stage from the clock-skew stage on; setup ECO
     - -0.298 after the clock-skew stage, -0.111 after the ECO (extracted), +0.025 after the setup ECO (extracted), +0.025 in signoff-9
     - -1.454 after the clock-skew stage, -0.241 after the ECO, 0 final, 0 in signoff-9
     - +0.071 in signoff-9
     - 4 (final-12's routing)
     - 0
     -
     - `closure <closure.rst>`__: signoff-9 stopped after its electrical check (1 capacitance pin, 300.6 fF)
   * - final-16
     - aae7b43, final-15's clone fast-forwarded, setup ECO built again (run signoff-10)
     - setup ECO, finish, GDS
     - +0.186 setup ECO estimate, -0.003 in signoff-10
     - -0.003 in signoff-10 (1 endpoint)
     - +0.071 in signoff-10
     - 4 (final-12's routing)
     - 0
     -
     - `closure <closure.rst>`__: antenna 2 nets in signoff-10
   * - e2
     - working copy of ada3881's setup ECO on final-16's ``5_eco_shift`` and its extraction, 3 threads
     - setup ECO's repair rounds, without routing
     - -0.112 before; +0.044, +0.111, +0.109, +0.120 after rounds 1 to 4 on the extraction read again (+0.186 on the resizer's own estimate after each)
     - -0.246 before, 0 after
     - +0.068 (fast)
     -
     -
     -
     - `closure <closure.rst>`__: the resizer times a resized cell's nets on its own estimates
   * - final-17
     - ada3881, clone with an empty HOME seeded with final-16's databases; ``signoff run --only lock,design,placement,routing,antenna,parasitics,corners,slack,electrical,clocks``
     - setup ECO, finish, GDS
     - +0.109 after the setup ECO's rounds (flow's extraction), +0.061 in the sign-off's slack check
     - 0
     - +0.070 (func fast), shift +0.076
     - 4 (final-12's routing)
     - not run
     -
     - `closure <closure.rst>`__: antenna 5 nets after four antenna rounds; an antenna stage on its ``5_eco_setup`` cleared them (20 diodes at sinks, then 2)
   * - final-18
     - 3f5db4c, clean clone with an empty HOME, to ``5_eco_shift``; fast-forwarded to cb7ed94 for the rest (run signoff-11)
     - every stage from the RTL; setup ECO in rounds and the antenna stage
     - -0.020 placed, +0.088 after the tree, -0.298 after the clock-skew stage, -0.111 after the ECO, -0.112 after the shift ECO, +0.109 after the setup ECO (all extracted), +0.063 in signoff-11
     - 0 after the setup ECO and in signoff-11
     - +0.070 in signoff-11 (func fast), shift +0.076
     - 4
     - 0
     - 961,307 final (sign-off figure cell_area_um2)
     - `closure <closure.rst>`__: databases from the floorplan to ``5_eco_shift`` identical to final-16's; antenna stage: 20 diodes at the sinks of 5 nets, then 2, none over the ratio
   * - cts-20
     - 8c29df5 (final-18's scripts and RTL), clean clone, 8 late threads
     - tree stage
     -
     -
     -
     -
     -
     -
     - `clock insertion <clock_insertion.rst>`__: the tree read for the latest-sink cap (clk_dsp latest 3.115 ns, mean 2.841 ns at placement estimates)
   * - final-19
     - 3ad4be0 from the RTL to the shift ECO's extraction (clean clone, 12 late threads); 7348183 from the clock ECO on (run signoff-12)
     - every stage from the RTL, on the RTL of issue 20
     - -0.189 placed, -0.291 after the tree, -0.164 after the clock ECO, -0.102 after the shift ECO, +0.205 after the setup ECO (all extracted), +0.131 in signoff-12
     - 0 in signoff-12
     - +0.024 in signoff-12 (func fast)
     - 19 (Metal2 1, Metal3 13, Metal5 5)
     - 0
     - 968,975 final (sign-off figure cell_area_um2)
     - `clock insertion <clock_insertion.rst>`__: clk_dsp latest sink 2.733 ns (func) and 2.813 ns (shift) against 2.7 ns; the setup ECO's buffers at 12 slow nets took the shift ECO's -0.102 ns to +0.089 ns before its sizing rounds
   * - func-20
     - working tree with issue 20's RTL mends and bench tests (before aeeb1a3 was committed, the same RTL), ``signoff run --only lock,design,bench,coverage,mutants``
     - function checks
     -
     -
     -
     -
     -
     -
     - `mutants <mutants.rst>`__: mutants pass with the gating bench; 25 of 30 and 17 of 20 by the main bench alone
   * - e3
     - 3ad4be0 with the gate clone bound at 64 registers, working copy on final-19's placement, 3 threads
     - tree stage and global route
     - -0.933 at global route (final-19 -0.842)
     -
     -
     - 15 (final-19 19)
     -
     -
     - `clock insertion <clock_insertion.rst>`__: 91 gate clones, clk_dsp mean 2.788 ns and latest 3.110 ns at placement estimates (final-19 2.898 and 3.235)
   * - final-20, first start
     - 6820ca2 (the RTL of 7e37c31), clean clone, 4 early and 12 late threads
     - detailed routing, stopped when the RTL changed again (082f4a6)
     - -0.005 after the tree, -1.199 at global route
     - -150.8 at global route
     - -0.394 at global route
     - 15
     -
     -
     - the tree stage read clk_dsp at a mean of 2.898 ns and a latest sink of 3.255 ns
   * - final-20
     - 082f4a6 from the RTL to detailed routing (clean clone, 4 early and 12 late threads); cbe50cd from the clock ECO to the shift ECO; 4f2830d from the setup ECO on (run signoff-14)
     - every stage from the RTL, on the RTL of issue 24
     - +0.063 after the tree, -1.260 at global route, -0.381 before the timing ECO, -0.044 after the shift ECO, +0.079 after the setup ECO's 20 buffers (extracted, the new nets not), +0.053 in signoff-14
     - 0 in signoff-14
     - +0.013 in signoff-14 (func fast)
     - 51 (Metal2 3, Metal3 28, Metal4 6, Metal5 14)
     - 0
     - 965,704 final (sign-off figure cell_area_um2)
     - `clock insertion <clock_insertion.rst>`__: clk_dsp latest sink 2.574 ns (func) and 2.649 ns (shift) after the second skew round; four earlier runs of the late stages (afa04f7, 173d957, a02f620, 925ee2a) were stopped and run again from the clock ECO, and signoff-13 was stopped after its slack check
   * - signoff-13
     - cbe50cd, the clone of final-20 before the setup ECO's change
     - sign-off, stopped after its slack check
     - -0.062 (func and capture, slow; u_lane0.g_component[0].g_branch[2].partial[35], 1 of 7,016 endpoints)
     -
     -
     -
     -
     -
     - the setup ECO buffered nets only from 0.5 ns of slew; the last gate drove 33 fF at 0.456 ns (4f2830d)
   * - func-24
     - 835df26 (main with the bench's 4,608-frame dropout), in the clone of final-20, ``signoff run signoff/drfe.toml --only lock,design,bench,coverage,mutants,gatesim -j 12``
     - function checks and gate-level simulation on final-20's netlists
     -
     -
     -
     -
     -
     -
     - `mutants <mutants.rst>`__: all pass in 23.5 minutes; bench 40 s, gatesim 24 of 24 in 1,408 s; mutant 92 caught by long_dropout (25 of 30, 17 of 20 by the main bench alone)
   * - func-27
     - 35f9ea7 (issue 27's RTL with the bench's new cases), ``signoff run signoff/drfe.toml --only lock,design,bench,coverage,mutants -j 3``
     - function checks on the RTL
     -
     -
     -
     -
     -
     -
     - `mutants <mutants.rst>`__: all pass; bench 18 of 18, coverage 99.5% of lines and 98.7% of branches, mutants 25 of 30 and 17 of 20 by the main bench alone
   * - final-21
     - f8dfd44 (issue 27's RTL) from the RTL to the GDS in a clean clone, 4 early and 12 late threads, 51 minutes by the stage times
     - every stage from the RTL
     - +0.035 after the tree, -1.070 at global route, -0.874 before the timing ECO, -0.140 before the setup ECO, +0.043 after it (extracted, the new nets not), +0.005 in signoff-15
     - 0 in signoff-15
     - +0.042 in signoff-15 (shift fast; func fast +0.051)
     - 22 (Metal3 5, Metal5 17)
     - 0
     - 965,130 final (sign-off figure cell_area_um2)
     - `clock insertion <clock_insertion.rst>`__: clk_dsp latest sink 2.612 ns (func) and 2.671 ns (shift); no stage was run twice
   * - signoff-15
     - 6876438, the clone of final-21 fast-forwarded (no flow input changed), ``make signoff SIGNOFF_FLAGS=--record THREADS=10``
     - sign-off
     - +0.005 (func and capture, slow; ``u_lane0.g_component[0].g_branch[1].partial[30]``)
     - 0
     - +0.042 (shift fast)
     -
     - clean
     - 965,130
     - `signoff <signoff.rst>`__: **SIGNOFF PASS**, 29 checks; ``make signoff`` status 0 in 34 minutes
   * - func-35
     - f7744f7, ``make ci THREADS=6`` in a checkout with an empty ``build/``, beside final-22's flow
     - ``make ci``: the sims, the three frame-path benches, the flow to placement with the floorplan check and ``--early``, and the function checks
     -
     -
     -
     -
     -
     -
     - status 0: bench 18 of 18 (47 s beside the flow), coverage 99.5% of lines and 98.5% of branches, mutants 26 of 30 (86.7%) and 17 of 20 (85.0%) by the main bench alone, synthesized cells 47,516 (`mutants <mutants.rst>`__)
   * - final-22
     - f7744f7 (issue 31's RTL) from the RTL to the GDS in a clean clone, 4 early and 12 late threads, 63 minutes by the stage times
     - every stage from the RTL
     - +0.079 after the tree, -0.931 (TNS -84.2) at global route, -0.637 before the timing ECO, -0.056 before the setup ECO, +0.204 after it, +0.241 in signoff-16
     - 0 in signoff-16
     - +0.014 in signoff-16 (shift fast; func fast +0.021)
     - 15 after the first global route (Metal3 9, Metal4 1, Metal5 5), 39 after the second (Metal2 6, Metal3 22, Metal4 8, Metal5 3)
     - 0
     - 977,550 final (sign-off figure cell_area_um2)
     - `clock insertion <clock_insertion.rst>`__: clk_dsp latest sink 2.709 ns (func) and 2.753 ns (shift), over the 2.7 ns cap; no stage was run twice
   * - signoff-16
     - f7744f7, the clone of final-22, ``make signoff SIGNOFF_FLAGS=--record THREADS=10``
     - sign-off
     - +0.241 (func and capture, slow; ``u_lane0.g_component[0].g_branch[1].partial[30]``)
     - 0
     - +0.014 (shift fast)
     -
     - clean
     - 977,550
     - `signoff <signoff.rst>`__: **SIGNOFF PASS**, 29 checks; ``make signoff`` status 1 on the own clock check alone (clk_dsp insertion 2.709 / 2.753 ns), every other own check passing and every bad case failing
   * - final-23
     - 2b8ecee (the upsizing in the second skew round), the clone of final-22 fast-forwarded, every stage from the second skew round on, 12 threads, 34 minutes by the stage times
     - from the second skew round
     - +0.079 after the tree and -0.931 at global route (final-22's stages), -0.638 before the timing ECO, -0.049 before the setup ECO, +0.265 after it, +0.265 in signoff-17
     - 0 in signoff-17
     - +0.010 in signoff-17 (shift fast; func fast +0.059)
     - final-22's: 39 after the second global route
     - 0
     - 979,065 final (sign-off figure cell_area_um2)
     - `clock insertion <clock_insertion.rst>`__: 11 ``sg13g2_buf_8`` clock buffers made ``sg13g2_buf_16``; clk_dsp latest sink 2.619 ns (func) and 2.686 ns (shift)
   * - signoff-17
     - 7330df4, the clone of final-23 fast-forwarded (no flow input changed), ``make signoff SIGNOFF_FLAGS=--record THREADS=10``
     - sign-off
     - +0.265 (func and capture, slow; ``u_poly_engine.phase_odd[31]``)
     - 0
     - +0.010 (shift fast)
     -
     - clean
     - 979,065
     - `signoff <signoff.rst>`__: **SIGNOFF PASS**, 29 checks; ``make signoff`` status 0 in 52 minutes
   * - func-36
     - 2eeb899 (the idle run's reads beside half a write, ``make bench-bad``), ``make ci THREADS=3`` on cores 12 to 14 in a checkout with an empty ``build/``, beside final-24's flow
     - ``make ci``: the sims, the three frame-path benches, ``make bench-bad``, the flow to placement with the floorplan check and ``--early``, and the function checks
     -
     -
     -
     -
     -
     -
     - status 0 in 48 minutes: bench 18 of 18 (65 s beside other work), coverage 99.5% of lines and 98.5% of branches, mutants 25 of 30 (83.3%) and 17 of 20 (85.0%) by the main bench alone, 28 of 30 and 18 of 20 with the gating bench, synthesized cells 47,516 (`mutants <mutants.rst>`__)
   * - final-24
     - 8e41e7e (the RTL and flow of final-23) from the RTL to the GDS in a clean clone on a new machine, 4 early and 12 late threads, 156 minutes by the stage times
     - GDS
     - +0.079 after the tree, -0.931 at global route, -0.638 before the timing ECO, -0.049 before the setup ECO, +0.265 after it, the same as final-22 and final-23
     - 0 after the setup ECO
     - shift fast -0.022 before the shift ECO, +0.025 after it (estimated), as in final-23
     - 39 after the second global route (Metal2 6, Metal3 22, Metal4 8, Metal5 3)
     - see signoff-18
     - see signoff-18
     - the flow's figures repeat final-23's line for line; the stages took 156 minutes against final-22's 63 on the earlier machine
   * - signoff-18
     - 2eeb899, the clone of final-24 fast-forwarded (no flow input changed), ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on cores 0 to 11
     - sign-off
     - +0.265 (func and capture, slow; ``u_poly_engine.phase_odd[31]``)
     - 0
     - +0.010 (shift fast)
     -
     - clean
     - 979,065
     - `signoff <signoff.rst>`__: **SIGNOFF PASS**, 29 checks, the same figures as signoff-17; mutants 25 of 30 and 17 of 20 by the main bench alone; ``make signoff`` status 0 in 93 minutes
