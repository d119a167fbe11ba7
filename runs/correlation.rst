Correlation with sign-off
=========================

Sign-off times its slow corner with maximum RC and its fast corner with minimum RC.
Both are the nominal extraction (``IHP_rcx_patterns.rules``, via resistance from the technology LEF) with the SPEF's capacitance unit scaled to 1.12 and 0.88 pF, as its own extraction script and SPEF headers under ``build/signoff/drfe/parasitics/`` show.
The flow timed both corners on the nominal extraction and the platform's estimates until commit 1ed76a1.
It now scales the platform's layer and wire capacitance for each corner (``set_corner_rc`` in ``flow/libraries.tcl``), and each extraction writes a copy of its SPEF for each corner that the later stages read.

The table times one database, the routed block of layout final-5 (``build/flow/6_final.odb``), three ways with ``make correlation STAGE=6_final`` (``flow/correlate.tcl``, one session a mode): from placement estimates, from global routes made afresh on it, and from its extraction.
Sign-off's figures are those of run signoff-3 on the same database.
Slack is in ns, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - mode, check
     - placement estimate
     - global-route estimate
     - extraction
     - sign-off (signoff-3)
   * - func setup WNS / TNS
     - -0.936 / -92.2
     - -1.901 / -283.1
     - -0.702 / -38.9
     - -0.702 / -38.9
   * - func hold WNS
     - -0.049
     - -0.046
     - +0.077
     - +0.077
   * - shift setup WNS
     - +14.410
     - +14.351
     - +15.283
     - +15.293
   * - shift hold WNS
     - -0.049
     - -0.046
     - +0.077
     - +0.065

capture gives the func figures in every column.
After extraction the flow and sign-off agree to the picosecond in func and within 12 ps in shift, far inside 2% of the period (167 ps).
The 12 ps in shift hold lie on a scan path into a frame-buffer capture register and were not traced further.

The estimates are pessimistic on this block.
Placement estimates read 0.23 ns more setup loss than the extraction and global-route estimates 1.20 ns more, since global routes detour round the frame-buffer macros and the estimate takes each layer's own resistance.
Before the correlation the flow's extraction read -0.356 ns on this database, so every earlier decision after routing rested on figures 0.35 ns too kind.
From now on ideas are judged on these estimates at placement and global route, with the margin above in mind, and repair after routing works on the scaled extraction.
