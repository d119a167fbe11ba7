read_db $::env(FLOW_BUILD)/4_cts.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# GLOBAL ROUTE
# The layer adjustments of the timing setup apply: more of Metal2 and Metal3 is held back than above. The
# router's extra passes take 15 s each here and had not cleared the overflow after 17, so they are capped,
# and what remains is reported and left to the detailed router.
pin_access
global_route -congestion_iterations 20 -allow_congestion -verbose

# ELECTRICAL REPAIR ON GLOBAL ROUTES
# Nets between the frame buffers' channel and the rows above them detour round the macros, which placement
# estimates do not see: in run final-7 a capture multiplexer's a221oi_1 drove 0.36 to 0.53 pF at 7 to 10 ns of
# slew into the time-tag slot registers, and setup read -5.3 ns after routing. Slew, capacitance and fanout are
# repaired on the global routes, with scan_en freed as in the stages before, and the design is routed again.
# An incremental global route stopped on GRT-0183, so the second route is a whole one. With a margin of 10% here,
# routed loads still came out up to 360 fF against 300 fF (run signoff-6, sample-window registers), a third above
# what the repair can have seen, so the margin is 30%.
estimate_parasitics -global_routing
set_max_fanout 8 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# HOLD
# Hold was repaired on the tree at both corners and is judged again after extraction. Repair on these
# estimates stalled, and its buffers would land in the congested frame-buffer channels.

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
check_placement -verbose

# RESULT
estimate_parasitics -global_routing
foreach line [report_clock_arrivals {clk_dsp clk_adc clk_cfg} {slow fast}] {
  puts $line
}
foreach corner {slow fast} {
  puts [format "TIMING func %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

global_connect
write_db $::env(FLOW_BUILD)/5_grt.odb
