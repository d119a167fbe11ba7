read_db $::env(DATABASE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# CORNER
set corner $::env(CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
set_thread_count 1

# CONSTRAINTS AND PARASITICS
# Under the model's conditions the mode's constraints are read as the models were written, less set_driving_cell
# and set_load, and then without derates and with the load that the model's tables are read at.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {$::env(CONDITIONS) eq "model"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_load $::env(LOAD) [all_outputs]
}
read_spef $::env(SPEF)

# PORT FIGURES
# A figure counts from the port's own arrival, as the model's arcs do: the setup and hold margin of an input against
# its capturing clock's edge at the clock port, and the arrival of an output after its launching clock's edge. An
# output's arrivals are read at the port whatever its exceptions, and marked unconstrained where no check is left.
set out [open $::env(OUT) w]
puts $out "port,check,clock,figure_ns,constrained"
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && $name ni $clock_ports} {
    foreach side {max min} check {setup hold} {
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$side eq "max"} {
          set figure [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set figure [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        puts $out [format "%s,%s,%s,%.5f,1" $name $check [get_name [$end target_clk]] [expr {$figure * 1e9}]]
      }
    }
  } elseif {$direction eq "output"} {
    set constrained [llength [find_timing_paths -to $port -path_delay max]]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach side {max min} check {output_late output_early} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          puts $out [format "%s,%s,%s,%.5f,%d" $name $check $clock [expr {([$path arrival] - $launch) * 1e9}] \
            [expr {$constrained > 0}]]
        }
        $paths finish
      }
    }
  }
}

# CLOCK PORTS
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "[get_full_name $source],source,[get_name $clock],0,1"
  }
}

# INSERTION DELAY
# The earliest and latest arrival of a rising edge of each clock that has one port, at the clock pins where it
# arrives rising.
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} continue
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set clock_path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ [get_name $clock] \\^ " [$clock_path tag]]} {
          lappend arrivals [$clock_path arrival]
        }
      }
      $paths finish
    }
  }
  foreach {check pick} {insertion_min min insertion_max max} {
    puts $out [format "%s,%s,%s,%.5f,1" [get_full_name [lindex $sources 0]] $check [get_name $clock] \
      [expr {[tcl::mathfunc::$pick {*}$arrivals] * 1e9}]]
  }
}
close $out
puts "FLAT $::env(MODE) $corner $::env(CONDITIONS): [file tail $::env(OUT)]"
