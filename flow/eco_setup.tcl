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
# The functional ECO sizes cells on the extracted wires of the clock-skew stage, and eco_end routes the nets of
# every resized cell again, so its estimate comes out short once extracted: in final-15 it read +0.052 ns and
# the extraction of its database -0.111 ns, on three branch-sum registers of Farrow lane 0. This stage reads
# the extraction of the shift ECO's database and sizes cells once more on it, with a margin for the same loss,
# by sizing and pin swaps only, since a new net has no wire until it is routed. Registers keep their cells, so
# that the shift paths that the stage before repaired for hold keep their clock-to-output. Hold at both corners
# and the electrical limits are then checked; a hold miss is repaired with the functional ECO's margin.
read_corner_spef $::env(FLOW_BUILD)/5_eco_shift.spef
foreach corner {slow fast} {
  puts [format "TIMING before the setup ECO, func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
eco_begin $block
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
set_dont_touch [all_registers]
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -setup_margin 0.2 -max_passes 20 -skip_last_gasp
unset_dont_touch [all_registers]
set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
if {$hold < 0} {
  repair_timing -hold -hold_margin 0.05
}
unset_case_analysis [get_ports scan_en]
repair_overloaded_drivers
set_case_analysis 0 [get_ports scan_en]

# The sign-off's extraction read a frame-buffer capture register at 300.6 fF against 300 fF where the flow's own
# read it within the limit (run signoff-9, stopped), so a driver of a signal net that loads its pin within 3% of
# the capacitance limit of 300 fF is given the next drive strength of its cell as well, by a design limit of
# 0.291 pF that the timer takes where it is the tighter one, lifted again after. Clock nets are left alone: with
# a buffer at each such driver, a trial on final-15 put buffers into the clock trees and hold fell to -0.672 ns.
proc upsize_near_limit {limit} {
  set db [ord::get_db]
  set sizes {1 2 4 8 16}
  set upsized 0
  set_max_capacitance $limit [current_design]
  foreach inst [electrical_drivers] {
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
        incr upsized
        break
      }
    }
  }
  set_max_capacitance 1.0 [current_design]
  puts "Drivers over $limit pF on signal nets: $upsized given a stronger cell"
}
upsize_near_limit 0.291
puts [format "Setup ECO: %d cells and %.0f um2 added; hold WNS %.3f ns; %d slew and %d capacitance violations,\
  %d nets over 8 loads besides antenna diodes" [expr {[llength [$block getInsts]] - $cells_before}] \
  [expr {([rsz::design_area] - $area_before) * 1e12}] \
  [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_overloads]]
foreach corner {slow fast} {
  puts [format "TIMING after the setup ECO (estimated), func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
eco_end $block $reports/eco_setup_drc.rpt $reports/eco_setup_antennas.rpt

write_db $::env(FLOW_BUILD)/5_eco_setup.odb
