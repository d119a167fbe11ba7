read_db $::env(FLOW_BUILD)/4_1_tree.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]

# SETUP AND HOLD REPAIR
# Liberty's fanout limit of 8 is given to the repairer, which otherwise left data nets of 9 to 12 loads (run
# signoff-1). scan_en is freed from case analysis for the electrical repair, as at placement, since the clock
# gate clones joined its nets in the tree stage (one buffer drove 29 of their SCE pins at 4.25 ns of slew in
# run signoff-3). Both corners are loaded, so setup is repaired at the slow corner and hold at both in the same
# pass. Setup repair covers every failing endpoint, with a margin for what the routed wires add.
estimate_parasitics -placement
set_max_fanout 8 [current_design]
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 0.1 -max_passes 50
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap" -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.04
puts [format "Repair after the tree: %d cells and %.0f um2 added" [expr {[llength [$block getInsts]] - $cells_before}] \
  [expr {([rsz::design_area] - $area_before) * 1e12}]]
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
