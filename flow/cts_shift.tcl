read_db $::env(FLOW_BUILD)/4_2_repair.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_edit.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHIFT MODE
# This session reads the shift constraints in place of the functional ones (FLOW_SDC). clk_cfg's tree is first
# brought in line with clk_dsp's on scan_clk, then hold is repaired at both corners; the buffers go on scan
# paths, which the functional modes do not time.
estimate_parasitics -placement

# CLK_CFG IN TEST MODES
# In shift and capture scan_clk enters clk_cfg's tree at its scan mux, behind none of the delay cells that hold
# clk_cfg to clk_dsp at the port: in run final-3 clk_cfg's registers clocked 1.17 ns before clk_dsp's in shift.
# Every clock port carries scan_clk in this mode, so both inputs of each scan mux are timed against the same
# clock. Delay cells go ahead of clk_cfg's scan input until it arrives as late as its clock input, less half of
# what clk_dsp's scan input leads that domain's clock input by: the shift gap (both trees on scan_clk) and the
# capture gap (clk_dsp on its own clock) then lie either side of the functional one.
proc input_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found scan_clk slow]]
}

set cfg_mux [$block findInst u_cfg_root.g_config.u_scan_mux.u_cell]
set cfg_scan_input [$cfg_mux findITerm A1]
lassign [$cfg_mux getLocation] x y
set x [expr {double($x) / $dbu}]
set y [expr {double($y) / $dbu}]
set step 0
while 1 {
  sta::worst_slack_cmd max
  set dsp_lead [expr {[input_arrival u_dsp_root.g_fast.u_scan_mux.u_cell/A0] -
    [input_arrival u_dsp_root.g_fast.u_scan_mux.u_cell/A1]}]
  set target [expr {[input_arrival u_cfg_root.g_config.u_scan_mux.u_cell/A0] - $dsp_lead / 2}]
  set short [expr {$target - [input_arrival u_cfg_root.g_config.u_scan_mux.u_cell/A1]}]
  if {$short < 0.1 || $step == 40} break
  incr step
  set master [expr {$short > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  add_buffer $block [$cfg_scan_input getNet] [list $cfg_scan_input] clk_cfg_scan_delay$step \
    [expr {$x - 6 * $step}] [expr {$y - 7.56}] $master
  estimate_parasitics -placement
}
puts [format "clk_cfg scan input delayed by %d cells, %.3f ns short of its target; clk_dsp scan input leads by %.3f ns" \
  $step $short $dsp_lead]

repair_timing -hold -hold_margin 0.04
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "TIMING shift %s: setup WNS %.3f ns; hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

global_connect
write_db $::env(FLOW_BUILD)/4_cts.odb
