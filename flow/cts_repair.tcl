read_db $::env(FLOW_BUILD)/4_1_tree.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# SETUP AND HOLD REPAIR
# Liberty's fanout limit of 8 is given to the repairer, which otherwise left data nets of 9 to 12 loads (run
# signoff-1). Both corners are loaded, so setup is repaired at the slow corner and hold at both in the same
# pass. Most setup misses are gating checks at clock gates high in the tree, which the repairer cannot mend and
# on which an open-ended run spends its time, so setup repair is held to the worst paths.
estimate_parasitics -placement
set_max_fanout 8 [current_design]
repair_design
repair_timing -setup -repair_tns 0 -max_passes 20 -skip_last_gasp
repair_timing -hold -hold_margin 0.04
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# RESULT
foreach line [report_clock_arrivals {clk_dsp clk_adc clk_cfg} {slow fast}] {
  puts $line
}
foreach corner {slow fast} {
  puts [format "TIMING func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

global_connect
write_db $::env(FLOW_BUILD)/4_2_repair.odb
