read_db $::env(FLOW_BUILD)/4_cts.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# GLOBAL ROUTE
# The layer adjustments of the timing setup apply: more of Metal2 and Metal3 is held back than above. The
# router's extra passes take 15 s each here and had not cleared the overflow after 17, so they are capped,
# and what remains is reported and left to the detailed router.
pin_access
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# HOLD
# Hold was repaired on the tree at both corners and is judged again after extraction. Repair on these
# estimates stalled, and its buffers would land in the congested frame-buffer channels.

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
check_placement -verbose

# RESULT
estimate_parasitics -global_routing
foreach line [report_clock_arrivals {clk_dsp clk_adc clk_cfg} {slow fast}] {
  puts $line
}
foreach corner {slow fast} {
  puts [format "TIMING func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

global_connect
write_db $::env(FLOW_BUILD)/5_grt.odb
