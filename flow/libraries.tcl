set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# PHYSICAL VIEWS
if {![llength [[ord::get_db] getLibs]]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram/lef/$macro.lef
  }
}

# TIMING VIEWS
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$macro_suffix.lib
  }
}

set_thread_count $::env(FLOW_THREADS)
