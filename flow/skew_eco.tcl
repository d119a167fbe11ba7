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
# LATE BRANCHES
# In run final-22, 289 clk_dsp sinks below one clock gate in Farrow lane 1 reached 2.709 ns at sign-off's
# extraction (2.753 ns in shift), over the 2.7 ns cap, with no delay chain above them to take off: below the gate
# their path ran through sg13g2_buf_8 cells that the tree stage had added to split nets over the fanout limit.
# Before the second round, each sg13g2_buf_8 between a sink later than its clock's skew_top_limit and the first
# cell above that is not a buffer becomes an sg13g2_buf_16. On final-22's routed database, with its extraction
# kept, making the three such cells above the sinks later than 2.62 ns sg13g2_buf_16 took clk_dsp's latest sink
# from 2.709 to 2.630 ns (slow, func). The second round then balances on the new timing.
proc upsize_late_branches {block clocks} {
  sta::worst_slack_cmd max
  set upsized {}
  foreach clock $clocks {
    set top [dict get $::skew_top_limit $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} continue
      set found [::clock_arrival::at_vertex $vertex $edge]
      if {![dict exists $found $clock slow] || [sta::time_sta_ui [dict get $found $clock slow]] <= $top} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} break
        if {$master eq "sg13g2_buf_8" && [$inst getName] ni $upsized} {
          lappend upsized [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  set wide [[ord::get_db] findMaster sg13g2_buf_16]
  foreach name $upsized {
    [$block findInst $name] swapMaster $wide
  }
  puts "CLOCK SKEW: [llength $upsized] clock buffers on late branches made sg13g2_buf_16: $upsized"
}

eco_begin $block
upsize_late_branches $block {clk_dsp clk_adc}
balance_clock_skew $block {clk_dsp clk_adc}
eco_end $block $reports/skew_eco_drc.rpt $reports/skew_eco_antennas.rpt

write_db $::env(FLOW_BUILD)/5_skew.odb
