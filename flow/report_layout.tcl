read_db $::env(FLOW_BUILD)/$::env(STAGE).odb
source [file join [file dirname [info script]] libraries.tcl]
set_corner_rc
source [file join [file dirname [info script]] clock_report.tcl]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# PARASITICS
# Routed layouts are extracted with the platform's rules, earlier ones estimated from placement.
# Extraction alone does not annotate the timer, so its SPEF is read back, the stage's own where one was written.
if {[regexp {^(5_route|5_clock|5_skew|5_eco|6_)} $::env(STAGE)]} {
  set spef $::env(FLOW_BUILD)/$::env(STAGE).spef
  if {![file exists $spef]} {
    set spef $::env(FLOW_BUILD)/reports/$::env(STAGE)_$::env(MODE)_$::env(FLOW_CORNERS).spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_corner_spef $spef
  }
  read_corner_spef $spef
} else {
  estimate_parasitics -placement
}

# SUMMARY
set mode $::env(MODE)
set corner $::env(FLOW_CORNERS)
set report $::env(FLOW_BUILD)/reports/timing_$::env(STAGE)_${mode}_$corner.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
puts [format "TIMING %s %s %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $::env(STAGE) $mode \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min]]
foreach line [report_clock_arrivals [lmap clock [all_clocks] {get_name $clock}] $corner] {
  puts $line
}
