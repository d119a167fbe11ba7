read_db $::env(FLOW_BUILD)/3_scan.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] repair.tcl]

# MACRO PINS
# The frame buffers share their write data, so one driver served pins of two or more macros and its wire ran
# round a macro: in run signoff-3 frame-buffer A_DIN pins saw 1.2 ns of slew at the typical corner, against the
# SRAM's 0.476 ns. Each macro input whose net also reaches another cell gets a buffer of its own at the pin, so
# that every hold chain the later stages add ends in a strong driver at the pin.
# A macro output may load its pin with 64 fF only, and the routed wires round the macros broke that where the
# estimates did not (run signoff-5: frame-buffer B_DOUT up to 416 fF; run signoff-6: event-log A_DOUT 81 fF after
# the repair on global routes). Each macro output that drives a net gets a buffer at the pin, so that the macro
# sees the buffer's input and a short wire, and the buffer drives the route.
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
set out_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      if {[llength [$net getITerms]] <= 2} continue
      incr pin_buffers
      set name pin_buffer_$pin_buffers
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      incr out_buffers
      set name pin_out_buffer_$out_buffers
    } else {
      continue
    }
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
    } else {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    }
    $iterm connect $pin_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "Macro pins: $pin_buffers input and $out_buffers output pin buffers"
detailed_placement

# REPAIR
# Case analysis holds scan_en at 0 in the flow's SDC, and repair_design leaves a constant net alone, so scan_en
# (about 5,900 SCE and mux pins) is freed while the electrical repair builds its buffer tree. Routed loads came
# out up to a fifth above the estimates that the repairs saw (run signoff-6: a sample-window register drove
# 360 fF against 300 fF, with a margin of 10% at global route), so the repair here keeps a margin of 20%.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Buffer chains that repair_timing strings on side paths are taken out again (repair.tcl), and a second round
# without new buffers finishes the repair.
remove_buffer_chains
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
