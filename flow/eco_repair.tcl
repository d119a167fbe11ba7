# OVERLOADED DRIVERS ON ROUTED WIRES
# repair_design cannot buffer a net whose parasitics come from the extraction: in run final-8 the ECO found 51
# capacitance violations and fixed none of the 47 that were left after its second round (registers of the sample
# window driving 360 fF against 300 fF). A driver over its capacitance or slew limit is given the next drive
# strength of the same cell (sg13g2_sdfrbpq_1 to _2, sg13g2_buf_2 to _4, ...), which keeps its function and its
# pins, and eco_end reroutes its nets. A pin that breaks a slew limit as a load is charged to its net's driver.
# A cell that has no stronger size (the hold delay cells: in run signoff-8 hold22418, an sg13g2_dlygate4sd3_1 on
# frame-buffer write data, drove 310.5 fF against 300 fF) gets an sg13g2_buf_4 at its output, placed on the
# cell, so that the new net between them is a few microns long and the buffer drives the routed wire whose load
# the extraction measured. Macros are left alone: their outputs have pin buffers from placement. The limit checks
# of every corner are read from the timer's reports, and the procedure fails on a line it cannot parse.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "electrical_drivers: no instance $name"
  }
  return $inst
}

proc electrical_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach check {max_capacitance max_slew} {
    sta::with_output_to_variable text "report_check_types -$check -violators"
    foreach line [split $text "\n"] {
      if {![string match "*(VIOLATED)*" $line]} continue
      if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)$} [string trim $line] -> name pin]} {
        error "electrical_drivers: cannot parse '$line'"
      }
      set inst [eco_find_inst $block $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "electrical_drivers: no pin $pin on $name"
      }
      if {[$iterm isInputSignal]} {
        set inst NULL
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set inst [$other getInst]
          }
        }
        if {$inst eq "NULL"} continue
      }
      if {[lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  return $drivers
}

proc repair_overloaded_drivers {{rounds 3}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {1 2 4 8 16}
  set buffer_master [$db findMaster sg13g2_buf_4]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set resized 0
    set buffered 0
    set drivers [electrical_drivers]
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set next "NULL"
      if {[regexp {^(.*_)(\d+)$} [$master getName] -> stem size] && [lsearch -exact $sizes $size] >= 0} {
        foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
          set next [$db findMaster $stem$larger]
          if {$next ne "NULL"} break
        }
      }
      if {$next ne "NULL"} {
        $inst swapMaster $next
        incr resized
        continue
      }
      if {[string match overload_buffer_* [$inst getName]]} continue
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "NULL"} continue
      set net [$output getNet]
      set number 1
      while {[$block findInst overload_buffer_$number] ne "NULL"} {
        incr number
      }
      set name overload_buffer_$number
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set inner [odb::dbNet_create $block ${name}_net]
      $output disconnect
      $output connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffered
    }
    puts "Overloaded drivers, round $round: [llength $drivers] over their capacitance or slew limit, $resized given\
      a stronger cell, $buffered a buffer"
    incr total [expr {$resized + $buffered}]
    if {$resized + $buffered == 0} break
  }
  return $total
}

# FANOUT BESIDES ANTENNA DIODES
# The block's fanout limit of 8 leaves antenna diodes aside, while the timer counts each diode's input as a
# load. The count of nets whose loads other than diodes exceed 8 is what the routed stages report.
proc fanout_overloads {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr count
    }
  }
  return $count
}
