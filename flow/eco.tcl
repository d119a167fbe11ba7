read_db $::env(FLOW_BUILD)/5_clock.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# PARASITICS
# The routed wires were extracted in a session of their own, and the SPEF serves both corners. Nets that the
# repair changes are then estimated from their new global routes.
read_spef $::env(FLOW_BUILD)/5_clock.spef
foreach corner {slow fast} {
  puts [format "TIMING before ECO, func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# REPAIR
# The clock trees were balanced on the routed wires in the stage before. Slew, capacitance and fanout come first:
# in run signoff-1, hold buffers that the previous repair had put in front of frame-buffer inputs drove them at
# 1.4 ns of slew, and Liberty's fanout limit of 8 was not set for the repairer. Then the worst setup paths at the
# slow corner, and hold last, at both corners, with a margin above the 0.08 ns by which sign-off found hold worse
# than this stage's estimate in run signoff-1. Slew and capacitance are checked again behind the hold buffers,
# and hold once more behind that.
foreach line [report_clock_arrivals {clk_dsp clk_adc clk_cfg} {slow fast}] {
  puts "Clock ECO: $line"
}
eco_begin $block
set_max_fanout 8 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 0 -max_passes 20 -skip_last_gasp
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.1
foreach corner {slow fast} {
  puts [format "TIMING after repair (estimated), func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
eco_end $block $reports/eco_drc.rpt $reports/eco_antennas.rpt

write_db $::env(FLOW_BUILD)/5_eco.odb
