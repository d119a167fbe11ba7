read_db $::env(FLOW_BUILD)/2_pdn.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Timing-driven placement runs the repairer on trial netlists. Its edits are not kept: on macro-heavy designs it
# has left buffers at macro outputs far from their drivers, so the design is repaired once the cells have settled.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0 \
  -pad_left 1 -pad_right 1

write_db $::env(FLOW_BUILD)/3_global.odb
