set stage $::env(STAGE)
set database $::env(FLOW_BUILD)/$stage.odb
read_db $database
set block [ord::get_db_block]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# PARASITICS AT NOMINAL RC
# Each cut layer takes the resistance of the technology LEF, as at sign-off, since the database holds a tenth of
# it on Via1 to TopVia2. The corners' files are this one with the capacitance unit scaled.
if {[info exists ::env(EXTRACT_SPEF)]} {
  set file [open $platform/lef/sg13g2_tech.lef]
  set type ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set type ""
    }
    regexp {^\s*TYPE\s+(\S+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "EXTRACT $layer $ohms ohm a cut"
    }
  }
  close $file
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  puts "HANDOFF [file tail $::env(EXTRACT_SPEF)]: extract_parasitics with IHP_rcx_patterns.rules and the technology\
    LEF's via resistance on $database"
  exit
}

# TIMING VIEWS OF ONE CORNER
# One corner a session, since a model written with both corners loaded takes its delays from the slow one.
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
  error "A timing model takes one corner, not $corner"
}
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
set_thread_count $::env(FLOW_THREADS)

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {![llength [all_clocks]]} {
  error "$::env(MODE_SDC) defines no clock"
}

# SCAN CLOCK EDGES
# Each chain register is a rising-edge scan flop, so the edge of scan_clk that it shifts on is the one that rises
# at its clock pin.
if {[info exists ::env(SCAN_EDGES)]} {
  set edges [open $::env(SCAN_EDGES) w]
  foreach pin [all_registers -clock scan_clk -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set senses {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ scan_clk ([v^]) } [[$paths next] tag] -> mark]} {
        lappend senses [expr {$mark eq "^" ? "rise" : "fall"}]
      }
    }
    $paths finish
    set inst [sta::sta_to_db_inst [$pin instance]]
    puts $edges "[$inst getName] [[$inst getMaster] getName] [lsort -unique $senses]"
  }
  close $edges
  puts "HANDOFF [file tail $::env(SCAN_EDGES)]: scan_clk edges in mode $mode on $database"
  exit
}

# PARASITICS OF THE CORNER
set spef $::env(MODEL_SPEF)
read_spef $spef
puts [format "TIMING %s %s %s: setup WNS %.3f ns; hold WNS %.3f ns" $stage $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# INSERTION DELAY
# The port budgets count from each clock's mean arrival at its registers, which the model's header states.
set insertion {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set mean [mean_clock_arrival $clock]
  lappend insertion [format "%s %.3f ns" $clock $mean]
  puts [format "INSERTION %s %s %s: mean %.3f ns" $mode $corner $clock $mean]
}

# TIMING MODEL
set model $::env(TIMING_MODEL)
write_timing_model -library_name [file rootname [file tail $model]] -cell_name drfe $model

# HEADER AND AREA
# write_timing_model gives the cells' area, and the chip needs the outline's.
set die [$block getDieArea]
set units [$block getDefUnits]
set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
set file [open $model]
set text [read $file]
close $file
if {![regsub {\n    area : [0-9.]+ ?\n} $text [format "\n    area : %.3f;\n" $die_area] text]} {
  error "$model has no cell area to replace"
}
set header [join [list \
  "Timing model of drfe, written by flow/handoff.tcl with write_timing_model." \
  "Database $database, mode $mode ([file tail $::env(MODE_SDC)] less set_driving_cell and set_load), corner $corner ($cell_suffix)," \
  "parasitics $spef." \
  "No on-chip variation is applied: the block is signed off with a 5% derate on cells and nets, early 0.95 and late" \
  "1.05, which the chip applies to this model's arcs. runs/handoff.rst gives each arc beside the flat timing." \
  "Setup and hold are counted from the clock port and include the clock's insertion delay." \
  "Clock-to-output arcs are the late arrival, so hold at the chip reads them optimistic by the spread in that table." \
  "The port budgets of the block count from each clock's mean insertion delay: [join $insertion {, }]." \
  "The area is the outline's, [format %.2f [expr {[$die dx] / double($units)}]] x [format %.2f [expr {[$die dy] / double($units)}]] um."] "\n   "]
set text "/* $header */\n$text"
set file [open $model w]
puts -nonewline $file $text
close $file
puts "HANDOFF [file tail $model]: timing model, write_timing_model on $database, mode $mode\
  ([file tail $::env(MODE_SDC)]), corner $corner, parasitics [file tail $spef]"
