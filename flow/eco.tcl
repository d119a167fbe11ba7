read_db $::env(FLOW_BUILD)/5_skew.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# PARASITICS
# The routed wires were extracted in a session of their own, at maximum RC for the slow corner and minimum RC
# for the fast one. Nets that the
# repair changes are then estimated from their new global routes.
read_corner_spef $::env(FLOW_BUILD)/5_skew.spef
foreach corner {slow fast} {
  puts [format "TIMING before ECO, func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# REPAIR
# The clock trees were balanced on the routed wires in the stage before. A net that a repair makes has no routed
# wire until eco_end, and the timer takes it without one (run signoff-8: a new fan-out net read 20 fF here and
# 166 fF once routed), so nothing here buffers a net for timing or fanout. In signoff-8 repair_design split a
# lane-0 inverter's net on fanout, counting four antenna diodes among its nine loads where the block's limit
# leaves diodes aside, and the path went from +0.018 to -0.692 ns. Slew and capacitance are therefore repaired
# on the extracted wires by stronger cells, and by a buffer at the output of a cell that has no stronger size
# (eco_repair.tcl); fanout without diodes was repaired on the global routes and is reported here. scan_en is
# freed from case analysis for it, as at placement, since the clock gate clones hang on its nets. Then setup at
# the slow corner on every failing endpoint, by sizing and pin swaps only, with a small margin, and hold at both
# corners with a margin of 0.05 ns. In run signoff-7 a hold repair after the electrical repair put delay cells
# on the frame buffers' shared write data (503 fF against 300 fF), so the electrical repair comes last: hold is
# repaired again only while it misses, and each hold round is followed by the electrical repair, three rounds
# at most.
foreach line [report_clock_arrivals {clk_dsp clk_adc clk_cfg} {slow fast}] {
  puts "Clock ECO: $line"
}
eco_begin $block
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
unset_case_analysis [get_ports scan_en]
repair_overloaded_drivers
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -setup_margin 0.05 -max_passes 20 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
for {set round 1} {$round <= 3} {incr round} {
  unset_case_analysis [get_ports scan_en]
  repair_overloaded_drivers
  set_case_analysis 0 [get_ports scan_en]
  set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [format "Hold and electrical, round %d: hold WNS %.3f ns, %d slew and %d capacitance violations,\
    %d nets over 8 loads besides antenna diodes" $round $hold {*}$electrical [fanout_overloads]]
  if {$hold >= 0 || $round == 3} break
  repair_timing -hold -hold_margin 0.05
}
puts [format "Repair after routing: %d cells and %.0f um2 added" [expr {[llength [$block getInsts]] - $cells_before}] \
  [expr {([rsz::design_area] - $area_before) * 1e12}]]
foreach corner {slow fast} {
  puts [format "TIMING after repair (estimated), func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
eco_end $block $reports/eco_drc.rpt $reports/eco_antennas.rpt

write_db $::env(FLOW_BUILD)/5_eco.odb
