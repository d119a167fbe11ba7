read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# TYPICAL CORNER AND ACTIVITY
# Power is taken at 1.2 V and 25 C from the bench's workload, as for the idle-power ratio.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
set power [lindex [sta::design_power [sta::cmd_scene]] 3]

# RESISTANCE
# Every layer and cut takes the technology LEF's resistance, since the database holds a tenth of it on Via1 to
# TopVia2.
set file [open $platform/lef/sg13g2_tech.lef]
set type ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set type ""
  }
  regexp {^\s*TYPE\s+(\S+)} $line -> type
  if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  } elseif {$type eq "ROUTING" && [regexp {^\s*RESISTANCE RPERSQ ([0-9.]+) ;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $file

# FEED POINTS
# The chip's TopMetal2 straps run west to east, one of each net every PITCH um and VDD and VSS half a pitch apart.
# The first VDD crossing lies half a pitch and the first VSS crossing a whole pitch from the south end of the
# block's straps. The solver feeds a net over its pins, so the strap pins become wires and a new pin holds only the
# crossings.
set net_name $::env(NET)
set net [$block findNet $net_name]
set units [$block getDefUnits]
set pitch [expr {round($::env(PITCH) * $units)}]
set width [expr {round($::env(WIDTH) * $units)}]
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
set wire [odb::dbSWire_create $net ROUTED]
set straps {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
}
set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set crossings 0
set offset [expr {$net_name eq "VDD" ? 0 : $pitch / 2}]
foreach strap $straps {
  lassign $strap layer left bottom right top
  set first [expr {$bottom + $pitch / 2 + $offset - $width / 2}]
  for {set low $first} {$low + $width <= $top} {incr low $pitch} {
    odb::dbBox_create $feed $layer $left $low $right [expr {$low + $width}]
    incr crossings
  }
}
$feed setPlacementStatus FIRM

# DROP
set voltages $::env(OUT_DIR)/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltages
set file [open $voltages]
gets $file
set worst [expr {$net_name eq "VDD" ? 1.2 : 0.0}]
while {[gets $file line] >= 0} {
  set volts [lindex [split $line ,] end]
  set worst [expr {$net_name eq "VDD" ? min($worst, $volts) : max($worst, $volts)}]
}
close $file
set drop [expr {abs(($net_name eq "VDD" ? 1.2 : 0.0) - $worst)}]
puts [format "IR %s: %d crossings of %.1f um TopMetal2 straps every %.1f um, %.2f mW, worst drop %.2f mV (%.3f%%)" \
  $net_name $crossings $::env(WIDTH) $::env(PITCH) [expr {$power * 1e3}] [expr {$drop * 1e3}] \
  [expr {$drop / 1.2 * 100}]]
