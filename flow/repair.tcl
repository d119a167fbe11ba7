# BUFFER CHAINS
# repair_timing strings dozens of buffers on some side paths and still misses them (60 in a row into a lane's
# fraction register in the repair after the tree). Each buffer that another such buffer drives is taken out
# again, and a second round without new buffers finishes the repair. The list is never empty when
# remove_buffers runs, since an empty list removes every buffer.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "Buffer chains: [llength $chained] chained buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# OVERLOADED DRIVERS ON ROUTED WIRES
# repair_design cannot buffer a net whose parasitics come from the extraction: in run final-8 the ECO found 51
# capacitance violations and fixed none of the 47 that were left after its second round (registers of the sample
# window driving 360 fF against 300 fF). A driver over its capacitance limit is given the next drive strength of
# the same cell (sg13g2_sdfrbpq_1 to _2, sg13g2_buf_2 to _4, ...), which keeps its function and its pins, and
# eco_end reroutes its nets. Macros are left alone: their outputs have pin buffers from placement. The limit
# checks of every corner are read from the timer's report, and the procedure fails on a line it cannot parse.
proc overloaded_drivers {} {
  sta::with_output_to_variable text {report_check_types -max_capacitance -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)$} [string trim $line] -> inst pin]} {
      error "overloaded_drivers: cannot parse '$line'"
    }
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  return $drivers
}

proc upsize_overloaded_drivers {{rounds 3}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {1 2 4 8 16}
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set resized 0
    set names [overloaded_drivers]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "upsize_overloaded_drivers: no instance $name"
      }
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} continue
      set next "NULL"
      foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
        set next [$db findMaster $stem$larger]
        if {$next ne "NULL"} break
      }
      if {$next eq "NULL" || [lsearch -exact $sizes $size] < 0} continue
      $inst swapMaster $next
      incr resized
    }
    puts "Overloaded drivers, round $round: [llength $names] over their capacitance limit, $resized given a stronger cell"
    incr total $resized
    if {$resized == 0} break
  }
  return $total
}
