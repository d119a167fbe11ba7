read_db $::env(FLOW_BUILD)/5_route.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routing.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# PARASITICS
# The routed wires were extracted in a session of their own, and the SPEF serves both corners. Nets that the
# repair changes are then estimated from their new global routes.
read_spef $::env(FLOW_BUILD)/5_route.spef
foreach corner {slow fast} {
  puts [format "TIMING before ECO, func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# STATE BEFORE REPAIR
# Each net's pins and each cell's master and place are noted, so that afterwards the wires of every net whose
# pins changed, moved or were resized can be removed and routed again.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Hold first, at both corners, then the worst setup paths at the slow corner. Fill comes out for the new cells
# and goes back after legalization.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
repair_timing -setup -repair_tns 0 -max_passes 20 -skip_last_gasp
detailed_placement
check_placement -verbose

# STALE WIRES
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set stale [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$stale} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set stale 1
        break
      }
    }
  }
  if {$stale} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "ECO: wires of $changed nets removed for routing again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
# Rerouted long nets can break antenna ratios again (11 nets in run eco-3), so diodes are added as after the
# main route. An antenna round leaves fill behind, so fill is taken out before it goes in for good.
detailed_route -droute_end_iter 25 -output_drc $reports/eco_drc.rpt -verbose 1
repair_routed_antennas $reports/eco_drc.rpt
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "Some nets are not routed"
}

write_db $::env(FLOW_BUILD)/5_eco.odb
