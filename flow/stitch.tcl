read_db $::env(FLOW_BUILD)/3_global.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set strip_height 50.0
set domains {clk_adc clk_cfg clk_dsp}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pins_of {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# REGISTERS BY DOMAIN
# Each chain stays inside one functional domain, so that it shifts through a single clock tree and needs no
# lockup latch.
set total 0
foreach clock $domains {
  set registers($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[info exists domain_of($inst)]} {
      error "Scan register [$inst getName] is clocked by both $domain_of($inst) and $clock"
    }
    lappend registers($clock) $inst
    set domain_of($inst) $clock
  }
  incr total [llength $registers($clock)]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![info exists domain_of($inst)]} {
    error "Scan register [$inst getName] belongs to no functional clock"
  }
}

# SEGMENTS
# A register whose output feeds only the data input of another scan register of its domain is followed by that
# register in the chain. Synchronizer stages therefore stay together, and no chain ends on a first stage.
foreach clock $domains {
  foreach inst $registers($clock) {
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [pins_of $net input]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![info exists domain_of($next)]} continue
    if {$domain_of($next) ne $clock || [info exists previous($next)] || $next eq $inst} continue
    set following($inst) $next
    set previous($next) $inst
  }
}

# A register that launches a crossing into another domain ends no chain either: its output would reach a scan
# output port as well as the synchronizer, and sign-off's crossing check failed chain 12 of layout final-7 on it.
foreach clock $domains {
  foreach inst $registers($clock) {
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach load [pins_of $net input] {
      set other [$load getInst]
      if {[info exists domain_of($other)] && $domain_of($other) ne $clock} {
        set launches($inst) 1
      }
    }
  }
}

proc segment_from {head} {
  upvar following following
  set segment [list $head]
  set inst $head
  while {[info exists following($inst)] && [lindex $segment 0] ne $following($inst)} {
    set inst $following($inst)
    lappend segment $inst
  }
  return $segment
}

# ORDER BY PLACEMENT
# Segments follow a serpentine through horizontal strips of the core, and each domain's sequence is cut into
# chains of nearly equal length.
set core_bottom [[$block getCoreArea] yMin]
proc serpentine_key {inst} {
  global core_bottom dbu strip_height
  lassign [$inst getLocation] x y
  set strip [expr {int(($y - $core_bottom) / ($strip_height * $dbu))}]
  return [list $strip [expr {$strip % 2 ? -$x : $x}]]
}

set remaining_chains $chain_count
set remaining_registers $total
set chain 0
set description [open $::env(FLOW_BUILD)/scan_chains.txt w]
foreach clock $domains {
  set segments {}
  array unset placed
  foreach inst $registers($clock) {
    if {[info exists previous($inst)] || [info exists placed($inst)]} continue
    set segment [segment_from $inst]
    foreach member $segment { set placed($member) 1 }
    lappend segments [list [serpentine_key $inst] $segment]
  }
  foreach inst $registers($clock) {
    if {[info exists placed($inst)]} continue
    set segment [segment_from $inst]
    foreach member $segment { set placed($member) 1 }
    lappend segments [list [serpentine_key $inst] $segment]
  }
  set segments [lsort -integer -index {0 0} [lsort -integer -index {0 1} $segments]]

  set count [llength $registers($clock)]
  set chains [expr {max(1, round(double($count) * $remaining_chains / $remaining_registers))}]
  if {$clock eq [lindex $domains end]} {
    set chains $remaining_chains
  }
  set remaining_chains [expr {$remaining_chains - $chains}]
  set remaining_registers [expr {$remaining_registers - $count}]

  set order {}
  foreach entry $segments {
    lappend order {*}[lindex $entry 1]
  }
  # A domain that would end on a crossing's launch register starts with the segment that ends there instead.
  for {set turns 0} {$turns < [llength $segments] && [info exists launches([lindex $order end])]} {incr turns} {
    set last [lindex $segments end]
    set segments [linsert [lrange $segments 0 end-1] 0 $last]
    set order {}
    foreach entry $segments {
      lappend order {*}[lindex $entry 1]
    }
  }
  set target [expr {double($count) / $chains}]
  set start 0
  for {set part 1} {$part <= $chains} {incr part} {
    set end [expr {$part == $chains ? [llength $order] : int(round($part * $target))}]
    while {$end < [llength $order] && ([info exists previous([lindex $order $end])] ||
        [info exists launches([lindex $order [expr {$end - 1}]])])} {
      incr end
    }
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    if {![llength $members]} {
      error "Scan chain $chain of $clock is empty"
    }

    # STITCH
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
      if {$net eq "NULL"} {
        set net [new_net $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $net
      }
      puts $description "$chain $clock [$inst getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
      set drivers [pins_of $tie_net output]
      if {[llength [$tie_net getITerms]] == [llength $drivers]} {
        foreach driver $drivers { odb::dbInst_destroy [$driver getInst] }
        odb::dbNet_destroy $tie_net
      }
    }
    puts [format "Scan chain %2d: %-8s %5d registers" $chain $clock [llength $members]]
    incr chain
  }
}
close $description

write_db $::env(FLOW_BUILD)/3_scan.odb
