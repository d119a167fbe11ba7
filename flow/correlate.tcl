read_db $::env(FLOW_BUILD)/$::env(STAGE).odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(MODE_SDC)
source [file join [file dirname [info script]] timing.tcl]

# ESTIMATES AND EXTRACTION ON ONE DATABASE
# The same routed database is timed from placement estimates, from global routes made afresh and from its
# extraction at maximum and minimum RC, for comparison with sign-off's figures of that database.
proc report_estimate {label} {
  foreach corner {slow fast} {
    puts [format "CORRELATION %s %s %s %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
      $::env(STAGE) $::env(MODE) $label $corner [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -min]]
  }
}

estimate_parasitics -placement
report_estimate placement
global_route -allow_congestion
estimate_parasitics -global_routing
report_estimate global_route
read_corner_spef $::env(FLOW_BUILD)/$::env(STAGE).spef
report_estimate extraction
