# CLOCK ARRIVAL PER DOMAIN
# Sinks are the active clock pins of registers and macros, clock gates excluded. Each arrival is midway between
# the early and late latency, as in the port budgets, and skew is the spread of those arrivals.
proc report_clock_arrivals {clocks corners} {
  sta::worst_slack_cmd max
  set lines {}
  foreach clock $clocks {
    foreach corner $corners {
      set arrivals {}
      set latest 0.0
      foreach pin [all_registers -clock $clock -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set found [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $found $clock $corner]} continue
        lappend arrivals [sta::time_sta_ui [dict get $found $clock $corner]]
      }
      if {![llength $arrivals]} continue
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set ::clock_mean $clock $corner $mean
      lappend lines [format "CLOCK %-8s %-4s sinks %5d  arrival min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
        $clock $corner [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    }
  }
  return $lines
}
