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
