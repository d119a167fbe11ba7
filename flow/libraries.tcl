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

# PARASITIC CORNERS
# The slow corner is timed with maximum RC and the fast corner with minimum RC, as at sign-off: the nominal
# extraction and the platform's estimates with capacitance scaled by 1.12 and 0.88, resistance as it is.
set rc_scale {slow 1.12 fast 0.88 typ 1.0}

proc set_corner_rc {} {
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach corner $::corners {
    set scale [dict get $::rc_scale $corner]
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} continue
      if {[regexp -- {-capacitance (\S+)} $line -> capacitance]} {
        set line [string map [list "-capacitance $capacitance" "-capacitance [expr {$capacitance * $scale}]"] $line]
      }
      eval "$line -corner $corner"
    }
  }
}

# A stage's extraction is written once at nominal RC and once for each corner, with the SPEF's capacitance unit
# scaled, which the timer applies to every capacitance of the file.
proc write_corner_spef {spef} {
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::rc_scale {
    if {$corner eq "typ"} continue
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
      error "$spef has no C_UNIT line of 1 PF"
    }
    set out [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
}

proc read_corner_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
