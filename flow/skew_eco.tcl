read_db $::env(FLOW_BUILD)/5_clock.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_edit.tcl]
source [file join [file dirname [info script]] clock_skew.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# CLOCK SKEW, SECOND ROUND
# The first round reads its savings off routed wires, and some of those wires carry the router's detours. In run
# final-20 three frame-buffer A_CLK pins of clk_adc came 0.76 and 1.16 ns past the window's top, behind delay
# chains whose nets had been routed round the macros; the first round took 7 chain buffers off, the rerouted nets
# took the shortest way, and the pins came 0.31 ns below the window's floor (clk_adc skew 0.767 ns). The same
# balancing runs once more on the first round's routed and extracted edits.
read_corner_spef $::env(FLOW_BUILD)/5_clock.spef
foreach line [report_clock_arrivals {clk_dsp clk_adc clk_cfg} {slow fast}] {
  puts "First round: $line"
}
eco_begin $block
balance_clock_skew $block {clk_dsp clk_adc}
eco_end $block $reports/skew_eco_drc.rpt $reports/skew_eco_antennas.rpt

write_db $::env(FLOW_BUILD)/5_skew.odb
