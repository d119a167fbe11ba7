read_db $::env(FLOW_BUILD)/2_pdn.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

# CHANNEL BETWEEN THE FRAME-BUFFER ROWS
# The lower frame-buffer row faces its pins north into the 80 um channel below the upper row. In run final-10
# global placement filled that channel with Farrow lane 0 (118 of its registers, its partial sums spread over
# 1,570 um from the channel's west end to the south-east), and signoff-7's setup misses all lay there. The
# channel's band of 18 um at the lower row's pins stays open for the frame buffers' own logic; the rest of it is
# blocked while the cells are spread, and the blockage is taken out again before the database is written, so
# that the later repairs may use the channel. On final-10's netlist (run place-l) lane 0 kept 8 registers in the
# channel after global placement, against 118, and placement ended at +0.008 ns (final-10: -0.020 ns); bands
# of 30 um kept 44 (density 0.60) and 38 (0.65).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_band 18.0
set halo 10.0
set frame_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend frame_buffers [$inst getBBox]
  }
}
set lower_top [tcl::mathfunc::min {*}[lmap box $frame_buffers {$box yMax}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap box $frame_buffers {$box yMin}]]
set right [tcl::mathfunc::max {*}[lmap box $frame_buffers {$box xMax}]]
set left [[$block getCoreArea] xMin]
set bottom [expr {$lower_top + round(($halo + $pin_band) * $dbu)}]
set blockage [odb::dbBlockage_create $block $left $bottom $right $upper_bottom]
puts [format "Channel blockage: %.2f %.2f %.2f %.2f um" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {$right / double($dbu)}] [expr {$upper_bottom / double($dbu)}]]

# Timing-driven placement runs the repairer on trial netlists. Its edits are not kept: on macro-heavy designs it
# has left buffers at macro outputs far from their drivers, so the design is repaired once the cells have settled.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0 \
  -pad_left 1 -pad_right 1

odb::dbBlockage_destroy $blockage
write_db $::env(FLOW_BUILD)/3_global.odb
