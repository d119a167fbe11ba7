# CLOCK NET EDITS
# Shared by the clock tree, shift-mode and ECO stages. A buffer added here gets an output net named after it, and
# the loads given move onto that net.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc add_buffer {block net loads name x y {master sg13g2_buf_16}} {
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}
