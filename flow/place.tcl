read_db $::env(FLOW_BUILD)/3_scan.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]

# MACRO INPUTS
# The frame buffers share their write data, so one driver served pins of two or more macros and its wire ran
# round a macro: in run signoff-3 frame-buffer A_DIN pins saw 1.2 ns of slew at the typical corner, against the
# SRAM's 0.476 ns. Each macro input whose net also reaches another cell gets a buffer of its own at the pin, so
# that every hold chain the later stages add ends in a strong driver at the pin.
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] <= 2} continue
    incr pin_buffers
    set name pin_buffer_$pin_buffers
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "Macro inputs: $pin_buffers pin buffers"
detailed_placement

# REPAIR
# Case analysis holds scan_en at 0 in the flow's SDC, and repair_design leaves a constant net alone, so scan_en
# (about 5,900 SCE and mux pins) is freed while the electrical repair builds its buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# repair_timing strings dozens of buffers on some side paths and still misses them. Each buffer that another
# such buffer drives is taken out again, and a second round without new buffers finishes the repair. The list
# is never empty when remove_buffers runs, since an empty list removes every buffer.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap" -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY AND CONSTRAINTS
# The stage fails on an unconnected supply, an unconstrained endpoint or an unclocked register. Inputs without
# an input delay are left to the early sign-off run: the resets are asynchronous and bounded by set_max_delay.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup is not clean"
}

write_db $::env(FLOW_BUILD)/3_place.odb
