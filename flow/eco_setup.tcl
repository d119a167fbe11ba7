read_db $::env(FLOW_BUILD)/5_eco_shift.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# LAST SETUP REPAIR ON THE ROUTED DATABASE
# This stage reads the extraction of the shift ECO's database and repairs setup once more on it, by sizing and pin
# swaps, since a new net has no wire until it is routed, and by a buffer on each of the few slow nets on paths
# under the margin. Registers keep their cells, so that the shift paths that the stage before repaired for hold
# keep their clock-to-output.
read_corner_spef $::env(FLOW_BUILD)/5_eco_shift.spef
foreach corner {slow fast} {
  puts [format "TIMING before the setup ECO, func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
eco_begin $block
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]

# The sign-off's extraction read a frame-buffer capture register at 300.6 fF against 300 fF where the flow's own
# read it within the limit (run signoff-9, stopped), so a driver of a signal net that loads its pin within 3% of
# the capacitance limit of 300 fF is given the next drive strength of its cell as well, by a design limit of
# 0.291 pF that the timer takes where it is the tighter one, lifted again after. A driver is upsized once only,
# since its load stays as it was. Clock nets are left alone: with a buffer at each such driver, a trial on
# final-15 put buffers into the clock trees and hold fell to -0.672 ns.
set ::near_limit_upsized {}
proc upsize_near_limit {limit} {
  set db [ord::get_db]
  set sizes {1 2 4 8 16}
  set upsized 0
  set_max_capacitance $limit [current_design]
  foreach inst [electrical_drivers] {
    if {[lsearch -exact $::near_limit_upsized [$inst getName]] >= 0} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem size]} continue
    set index [lsearch -exact $sizes $size]
    if {$index < 0} continue
    foreach larger [lrange $sizes [expr {$index + 1}] end] {
      set next [$db findMaster $stem$larger]
      if {$next ne "NULL"} {
        $inst swapMaster $next
        lappend ::near_limit_upsized [$inst getName]
        incr upsized
        break
      }
    }
  }
  set_max_capacitance 1.0 [current_design]
  puts "Drivers over $limit pF on signal nets: $upsized given a stronger cell"
}

# The resizer times a resized cell's nets on its own wire estimates, not on the extraction. On the shift ECO's
# database of final-16 one setup repair read +0.186 ns, and the same cells read +0.044 ns with the extraction
# read in again, so the repair runs in rounds, and every net takes its extracted wire again after each round
# (a resized cell's pins change, its routes hardly). Electrical repair comes first in each round, so that setup
# is judged on the final cells.
proc electrical_round {} {
  unset_case_analysis [get_ports scan_en]
  repair_overloaded_drivers
  set_case_analysis 0 [get_ports scan_en]
  upsize_near_limit 0.291
  read_corner_spef $::env(FLOW_BUILD)/5_eco_shift.spef
}

# SLOW NETS ON SHORT PATHS
# A weak cell that drives a long wire on a path under the margin gets a buffer beside it. In final-19 an
# sg13g2_xnor2_1, which has no larger size, drove 134 fF into a Farrow lane register at 1.71 ns of slew, and that
# net alone cost the path over 1 ns (u_lane0.g_component[0].g_branch[2].partial[35], -0.105 ns), where sizing
# and pin swaps found nothing to do. The resizer's own buffering stops with a segmentation fault on this
# routed database, so the buffers are placed here, each at its driver's pin, and the placer moves them to legal sites.
# The net keeps its name on the loads' side, so the extraction read in again gives the long wire to the buffer.
# In final-20 the same register missed by 0.062 ns in sign-off behind an sg13g2_xor2_1 that drove 33 fF at 0.456 ns
# of slew, which also raised the register's setup time to 0.463 ns, so nets from 0.35 ns of slew are buffered.
proc buffer_slow_nets {margin slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack -corner slow] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < $slew_limit} continue
      set driver [sta::sta_to_db_pin $pin]
      if {$driver eq "NULL"} continue
      set net [$driver getNet]
      if {[$net getSigType] eq "CLOCK" || [$net getName] in $buffered} continue
      lappend buffered [$net getName]
      lassign [$driver getAvgXY] -> x y
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 -buffer_name setup_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts "Slow nets on paths under $margin ns: [llength $buffered] given a buffer at the driver"
}

# SETUP ROUNDS
set margin 0.2
buffer_slow_nets $margin 0.35
electrical_round
set worst [sta::worst_slack -corner slow -max]
puts [format "Setup ECO, round 0: setup WNS %.3f ns on extracted wires" $worst]
for {set round 1} {$round <= 6 && $worst < $margin} {incr round} {
  set_dont_touch [all_registers]
  repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -setup_margin $margin -max_passes 20 -skip_last_gasp
  unset_dont_touch [all_registers]
  read_corner_spef $::env(FLOW_BUILD)/5_eco_shift.spef
  electrical_round
  set previous $worst
  set worst [sta::worst_slack -corner slow -max]
  puts [format "Setup ECO, round %d: setup WNS %.3f ns on extracted wires, TNS %.3f ns" $round $worst \
    [sta::total_negative_slack -corner slow -max]]
  if {$worst < $previous + 0.005} break
}

# HOLD AND ELECTRICAL
set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
if {$hold < 0} {
  repair_timing -hold -hold_margin 0.05
  electrical_round
}
puts [format "Setup ECO: %d cells and %.0f um2 added; hold WNS %.3f ns; %d slew and %d capacitance violations,\
  %d nets over 8 loads besides antenna diodes" [expr {[llength [$block getInsts]] - $cells_before}] \
  [expr {([rsz::design_area] - $area_before) * 1e12}] \
  [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_overloads]]
foreach corner {slow fast} {
  puts [format "TIMING after the setup ECO (extracted wires), func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
eco_end $block $reports/eco_setup_drc.rpt $reports/eco_setup_antennas.rpt

# Each antenna round routes its nets again, and in final-16 the second round left two nets over the ratio on
# Metal3 (net19210 at 245.97, net19217 at 205.37) that the stage wrote out. Up to two more rounds follow.
if {[check_antennas] > 0} {
  repair_routed_antennas $reports/eco_setup_drc_more.rpt
  check_antennas -report_file $reports/eco_setup_antennas.rpt
  if {![design_is_routed]} {
    error "Some nets are not routed"
  }
}

write_db $::env(FLOW_BUILD)/5_eco_setup.odb
