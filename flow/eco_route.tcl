# ECO ON THE ROUTED DATABASE
# eco_begin notes each net's pins and each cell's master and place, takes the fill out and opens incremental
# global routing; eco_end legalizes, removes the wires of every net whose pins changed, moved or were resized,
# routes them again, repairs antennas as after the main route (rerouted long nets broke 11 ratios in run eco-3)
# and puts the fill back. An antenna round leaves fill behind, so fill is taken out before it goes in for good.
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

proc eco_begin {block} {
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_state $inst]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [eco_net_pins $net]
  }
  remove_fillers
  global_route -start_incremental
}

proc eco_end {block drc_report antenna_report} {
  detailed_placement
  check_placement -verbose
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set stale [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]}]
    if {!$stale} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $::eco_cells [$inst getName]] ||
            [dict get $::eco_cells [$inst getName]] ne [eco_cell_state $inst]} {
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
  detailed_route -droute_end_iter 25 -output_drc $drc_report -verbose 1
  repair_routed_antennas $drc_report
  remove_fillers
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  check_antennas -report_file $antenna_report
  if {![design_is_routed]} {
    error "Some nets are not routed"
  }
}
