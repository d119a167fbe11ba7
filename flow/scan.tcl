read_db $::env(FLOW_BUILD)/2_pins.odb
source [file join [file dirname [info script]] libraries.tcl]
set block [ord::get_db_block]

# SCAN REGISTERS
# The clock controllers and the clk_cfg scan-mux select make the test clocks themselves, so they stay plain
# registers. scan_replace runs ahead of the power grid, since it crashes on this kit once the grid exists.
set unscanned [get_cells -quiet {*.u_controller.* *.g_config.u_test_mode_sync.*}]
set_dont_touch $unscanned
scan_replace
unset_dont_touch $unscanned

# SCAN ENABLE
# Every scan register takes scan_en, and so does every clock gate on the scan_clk path whose test enable synthesis
# tied low, so that shift reaches the registers behind a closed gate. The controllers' gates sit ahead of the
# scan muxes and keep the low test enable that the RTL gives them.
proc fed_by_port {iterm port} {
  global visited
  set net [$iterm getNet]
  if {$net eq "NULL" || [info exists visited($net)]} {
    return 0
  }
  set visited($net) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [fed_by_port $input $port]} {
        return 1
      }
    }
  }
  return 0
}

proc tied_low {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set registers 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr registers
  } elseif {$master eq "sg13g2_slgcp_1" && [tied_low [$inst findITerm SCE]]} {
    array unset visited
    if {[fed_by_port [$inst findITerm CLK] scan_clk]} {
      [$inst findITerm SCE] disconnect
      [$inst findITerm SCE] connect $scan_enable
      incr gates
    } else {
      puts "Clock gate [$inst getName] is not on the scan_clk path and keeps its tied test enable"
    }
  }
}
puts "Scan enable: $registers registers, $gates clock gates"

# UNUSED TIES
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

write_db $::env(FLOW_BUILD)/2_scan.odb
