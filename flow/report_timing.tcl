read_db $::env(FLOW_BUILD)/3_place.odb
source [file join [file dirname [info script]] libraries.tcl]
set_corner_rc
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

set mode $::env(MODE)
set report $::env(FLOW_BUILD)/reports/timing_$mode.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max 0 \
  -format end >> $report
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "TIMING %s slow: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
