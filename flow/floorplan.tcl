source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design drfe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS AND ABC BUFFERS
# Each constant input gets a tie cell of its own, ahead of buffer removal so that no tie drives a buffer tree.
# Synthesis buffers fanout for its own delay model, and placement repairs it from real positions instead.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# OUTLINE
# The outline was fixed at RTL freeze, when the synthesized cells and the macros filled 54% of this core at an
# aspect of 1.6, and an RTL change now moves the utilization, not the die. Rows are 3.78 um and sites 0.48 um.
set margin_x 10.08
set margin_y 11.34
set core_width 2231.04
set core_height 1383.48
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 get the cells' own grid (0.48 um across, 0.42 um up) in place of the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Frame buffers keep the macro's own orientation, mirrored so that their pins face north: two rows of two in the
# south-west, the lower row's pins facing the upper row's back across an 80 um channel. Supply stripes cover
# almost all of a frame buffer's Metal4, so no net crosses one upright: the lower row's nets leave the channel
# east into the free south-east and north through a 60 um gap between the columns. Turned upright (run grt-1),
# the frame buffers overflowed their channels; with the segment tables beside them on the south edge (grt-2),
# the channel's only way out was a 55 um gap. The segment tables therefore face each other on the east edge
# under the event log, which takes the north-east corner with its pins to the south, over a channel of its own.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value origin pitch rounding} {
  set steps [tcl::mathfunc::$rounding [expr {($value - $origin) / $pitch}]]
  return [expr {$origin + $steps * $pitch}]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo 10.0
set frame_channel 80.0
set frame_gap 60.0
set segment_channel 60.0
set log_channel 60.0

set frame_buffers [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist]
set frame_master [[$block findInst [lindex $frame_buffers 0]] getMaster]
set frame_width [expr {[$frame_master getWidth] / double($dbu)}]
set frame_height [expr {[$frame_master getHeight] / double($dbu)}]
set second_x [snap [expr {$core_left + $frame_width + $frame_gap}] $core_left 0.48 ceil]
set second_y [snap [expr {$core_bottom + $frame_height + $frame_channel}] $core_bottom 3.78 ceil]
foreach name $frame_buffers x [list $core_left $second_x $core_left $second_x] \
  y [list $core_bottom $core_bottom $second_y $second_y] {
  place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
}

set event_log [lindex [macros_of $block RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
set log_master [[$block findInst $event_log] getMaster]
set x [snap [expr {$core_right - [$log_master getWidth] / double($dbu)}] $core_left 0.48 floor]
set log_y [snap [expr {$core_top - [$log_master getHeight] / double($dbu)}] $core_bottom 3.78 floor]
place_macro -macro_name $event_log -location [list $x $log_y] -orientation R0 -exact

set segment_tables [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set segment_master [[$block findInst [lindex $segment_tables 0]] getMaster]
set segment_width [expr {[$segment_master getWidth] / double($dbu)}]
set segment_height [expr {[$segment_master getHeight] / double($dbu)}]
set x [snap [expr {$core_right - $segment_width}] $core_left 0.48 floor]
set upper [snap [expr {$log_y - $log_channel - $segment_height}] $core_bottom 3.78 floor]
set lower [snap [expr {$upper - $segment_channel - $segment_height}] $core_bottom 3.78 floor]
place_macro -macro_name [lindex $segment_tables 0] -location [list $x $lower] -orientation MX -exact
place_macro -macro_name [lindex $segment_tables 1] -location [list $x $upper] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# HALOS
# Rows under the macros and their halos are removed, so no cell sits against a macro edge. A row piece left
# narrower than the TopMetal1 strap pitch (60 um) might cross no strap of one net, and its cells would float:
# the 35 um piece between the frame buffers and the segment tables did. Pieces under 65 um are removed too.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 65

write_db $::env(FLOW_BUILD)/2_floorplan.odb
