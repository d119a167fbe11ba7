read_db $::env(FLOW_BUILD)/5_eco.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# SHIFT-MODE HOLD ON THE ROUTED DATABASE
# This session reads the shift constraints (FLOW_SDC) and the functional ECO's extracted wires. In run signoff-1
# 36 scan paths into the frame buffers' capture registers missed hold by up to 0.235 ns after routing, although
# the tree stage had repaired shift hold on estimates. The buffers go on scan inputs, which the functional modes
# do not time.
read_corner_spef $::env(FLOW_BUILD)/5_eco.spef
foreach corner {slow fast} {
  puts [format "TIMING before ECO, shift %s: setup WNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
    [sta::total_negative_slack -corner $corner -min]]
}
eco_begin $block
repair_timing -hold -hold_margin 0.1

# The functional ECO's electrical repair came before these buffers and the reroute, and in run signoff-8 a lane-1
# sum gate ended at 2.762 ns of slew against 2.507 ns on its rerouted wire. The same repair of overloaded
# drivers runs again here (eco_repair.tcl), and the stage reports what it leaves.
repair_overloaded_drivers
puts [format "Electrical after the shift ECO: %d slew and %d capacitance violations, %d nets over 8 loads\
  besides antenna diodes; hold WNS %.3f ns" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [fanout_overloads] [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]]
foreach corner {slow fast} {
  puts [format "TIMING after repair (estimated), shift %s: setup WNS %.3f ns; hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
eco_end $block $reports/eco_shift_drc.rpt $reports/eco_shift_antennas.rpt

write_db $::env(FLOW_BUILD)/5_eco_shift.odb
