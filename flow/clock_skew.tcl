# CLOCK SKEW ON THE ROUTED TREE
# The tree is balanced on placement estimates, and routing moves some branches by much more than others: in run
# final-3 a chain of five buffers that fed 32 frame-buffer registers came out 0.68 ns later than estimated, and
# clk_dsp's skew rose from 0.600 to 1.181 ns. With the extracted wires loaded, each fast clock's sinks are fitted
# into a window narrower than the 0.6 ns target, placed where the fewest sinks fall outside it, but with its top
# no later than the clock's skew_top_limit. The limits keep the latest sink under the 2.7 ns insertion cap in
# every mode: in shift, scan_clk reaches the scan muxes later than the functional clock does (0.10 ns on
# clk_dsp and 0.06 ns on clk_adc at the tree stage of run final-19), and 0.03 ns is left for the stages after
# this one. Then:
# - a chain of single-load delay buffers (the tree builder's delaybuf_*, the tree stage's clk_early_*) whose cone
#   reaches past the window's top loses as many buffers as bring its latest sink inside, without taking its
#   earliest below the window's floor; the delay a removal saves is read off the chain's own pin arrivals;
# - the topmost clock gate, buffer or sink clock pin whose whole cone starts below the floor gets buffers in
#   front of its clock input, one for each skew_step ns it is early, where that leaves its latest sink under the
#   top.
# The edits are made in the database in one round, from the extracted timing, and routed before anything is
# timed again: the resizer's own edits stop on a routed database where they join two nets (GRT-0703). A chain
# taken off counts for every cone below it, so a chain or macro pin further down is judged on its times after
# the first: in final-19, where a cell below a changed one was left alone, one trunk cell taken off clk_dsp kept
# three delay cells above its latest sinks (2.733 ns) and six ahead of a frame buffer's B_CLK (+0.037 ns setup).

set skew_window 0.45
set skew_top_limit {clk_dsp 2.57 clk_adc 2.61}
set skew_step 0.13
set skew_rounds 1

proc skew_is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
    $master eq "sg13g2_slgcp_1"}]
}

proc skew_output {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
}

proc skew_input {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}

proc skew_is_delay {inst} {
  return [expr {[string match delaybuf_* [$inst getName]] || [string match clk_early_* [$inst getName]]}]
}

# Midway arrival of a rising clock edge at a pin, slow corner, in ns
proc skew_pin_time {pin_name clock} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock slow]} {
    error "no arrival of $clock at $pin_name"
  }
  return [sta::time_sta_ui [dict get $found $clock slow]]
}

# {iterm name -> arrival} of every sink of the clock, macro clock pins included
proc skew_sinks {clock} {
  set times [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found $clock slow]} {
      dict set times [[sta::sta_to_db_pin $pin] getName] [sta::time_sta_ui [dict get $found $clock slow]]
    }
  }
  return $times
}

# Loads of a net less the routing's antenna diodes
proc skew_loads {net} {
  return [lmap iterm [loads_of $net] {
    expr {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
}

# {earliest latest count} of the sinks below a clock cell
proc skew_cone {inst} {
  set name [$inst getName]
  if {[info exists ::skew_memo($name)]} {
    return $::skew_memo($name)
  }
  set low inf
  set high -inf
  set count 0
  set output [skew_output $inst]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [loads_of [$output getNet]] {
      set load [$iterm getInst]
      if {[skew_is_clock_cell $load]} {
        lassign [skew_cone $load] l h c
      } elseif {[dict exists $::skew_time [$iterm getName]]} {
        set l [dict get $::skew_time [$iterm getName]]
        set h $l
        set c 1
      } else {
        continue
      }
      if {!$c} continue
      set low [expr {min($low, $l)}]
      set high [expr {max($high, $h)}]
      incr count $c
    }
  }
  set ::skew_memo($name) [list $low $high $count]
  return $::skew_memo($name)
}

# The clock cells above an instance, up to the first cell that is not one
proc skew_ancestors {inst} {
  set found {}
  while 1 {
    set input [skew_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![skew_is_clock_cell $inst]} break
    lappend found [$inst getName]
  }
  return $found
}

# Delay that the chains already chosen take off above an instance, itself included
proc skew_saved_above {inst} {
  set total 0.0
  foreach name [concat [list [$inst getName]] [skew_ancestors $inst]] {
    if {[dict exists $::skew_saved $name]} {
      set total [expr {$total + [dict get $::skew_saved $name]}]
    }
  }
  return $total
}

# Window floor: the one that leaves the fewest sinks outside [floor, floor + window], the lowest of equals
proc skew_floor {times window} {
  set sorted [lsort -real $times]
  set count [llength $sorted]
  set best_floor [lindex $sorted 0]
  set best_outside $count
  set top 0
  for {set i 0} {$i < $count} {incr i} {
    set floor [lindex $sorted $i]
    while {$top < $count && [lindex $sorted $top] <= $floor + $window} {
      incr top
    }
    set outside [expr {$i + $count - $top}]
    if {$outside < $best_outside} {
      set best_outside $outside
      set best_floor $floor
    }
  }
  return $best_floor
}

proc balance_clock_skew {block clocks} {
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set removed_total 0
  for {set round 1} {$round <= $::skew_rounds} {incr round} {
    sta::worst_slack_cmd max
    set removals {}
    set inserts {}
    foreach clock $clocks {
      set ::skew_time [skew_sinks $clock]
      array unset ::skew_memo
      set floor [skew_floor [dict values $::skew_time] $::skew_window]
      set floor [expr {min($floor, [dict get $::skew_top_limit $clock] - $::skew_window)}]
      set top [expr {$floor + $::skew_window}]
      set clock_cells {}
      foreach inst [$block getInsts] {
        if {![skew_is_clock_cell $inst]} continue
        lassign [skew_cone $inst] low high count
        if {$count} {
          lappend clock_cells [list $inst $low $high $count]
        }
      }
      set changed {}
      set ::skew_saved [dict create]
      set removals_before [llength $removals]
      set inserts_before [llength $inserts]

      # Late chains, outermost first
      foreach entry [lsort -integer -decreasing -index 3 $clock_cells] {
        lassign $entry head low high count
        if {![skew_is_delay $head]} continue
        set above [skew_saved_above $head]
        if {$high - $above <= $top} continue
        set driver [[[skew_input $head] getNet] getFirstOutput]
        if {$driver ne "NULL" && [skew_is_delay [$driver getInst]] &&
            [llength [loads_of [[skew_input $head] getNet]]] == 1} continue
        set chain [list $head]
        while 1 {
          set loads [loads_of [[skew_output [lindex $chain end]] getNet]]
          if {[llength $loads] != 1 || ![skew_is_delay [[lindex $loads 0] getInst]]} break
          lappend chain [[lindex $loads 0] getInst]
        }
        lassign [skew_cone [lindex $chain end]] low high
        set low [expr {$low - $above}]
        set high [expr {$high - $above}]
        set start [skew_pin_time [[skew_input $head] getName] $clock]
        set input_loads [llength [loads_of [[skew_input $head] getNet]]]
        set last_loads [llength [loads_of [[skew_output [lindex $chain end]] getNet]]]
        set take 0
        for {set k 1} {$k <= [llength $chain]} {incr k} {
          if {$k == [llength $chain] && $input_loads - 1 + $last_loads > 8} break
          set saved [expr {[skew_pin_time [[skew_output [lindex $chain [expr {$k - 1}]]] getName] $clock] - $start}]
          if {$low - $saved < $floor} break
          set take $k
          if {$high - $saved <= $top} break
        }
        if {!$take} continue
        dict set ::skew_saved [$head getName] \
          [expr {[skew_pin_time [[skew_output [lindex $chain [expr {$take - 1}]]] getName] $clock] - $start}]
        foreach inst [lrange $chain 0 [expr {$take - 1}]] {
          lappend removals [$inst getName]
          lappend changed [$inst getName]
        }
      }

      # Macro clock pins at the floor
      # An SRAM's read access takes 6.96 ns of the 8.33 ns period at the slow corner, and in run signoff-8 the
      # frame buffer's B_CLK came 0.46 ns after its capture registers' clocks, behind two clk_early_* and four
      # delaybuf_* cells (u_frame_buffer.capture[7] -0.287 ns). Paths into the macros had at least 0.9 ns of
      # setup slack and those out of them 2.2 ns of hold slack at the fast corner, so each macro clock pin loses
      # the delay cells of its chain while it stays at or above the window's floor.
      dict for {name time} $::skew_time {
        set iterm [$block findITerm $name]
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set chain {}
        set net [$iterm getNet]
        # Macro pins that share the net (two ports or two macros on one leaf) move together, the earliest first.
        # The routing's antenna diodes on the net do not count: in final-20 two of them kept the rule off the net
        # of two frame-buffer B_CLK pins.
        foreach load [skew_loads $net] {
          if {![[[$load getInst] getMaster] isBlock]} {
            set net NULL
            break
          }
          if {[dict exists $::skew_time [$load getName]]} {
            set time [expr {min($time, [dict get $::skew_time [$load getName]])}]
          }
        }
        if {$net eq "NULL"} continue
        # A pin below a late chain that the rule above shortens counts that chain's saving: in final-14, when the
        # saving was not counted, the frame buffer's B_CLK pins lost 0.43 ns of their own chain and the shortening
        # above it as well, and came 1.16 ns earlier, 0.45 ns below the floor (clk_dsp skew 0.923 ns).
        set first [$net getFirstOutput]
        set above 0.0
        if {$first ne "NULL" && [skew_is_clock_cell [$first getInst]]} {
          set above [skew_saved_above [$first getInst]]
        }
        set time [expr {$time - $above}]
        set shortened 0
        while {[llength $chain] == 0 || [llength [skew_loads $net]] == 1} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![skew_is_delay [$driver getInst]]} break
          if {[[$driver getInst] getName] in $changed} {
            set shortened 1
          }
          lappend chain [$driver getInst]
          set net [[skew_input [$driver getInst]] getNet]
        }
        if {$shortened} continue
        # Once a cell is gone the pin hangs on the net at its input, and arrives no earlier than that input did,
        # so a cell goes only while the clock reaches its input at or after the floor. The sum of the cells' own
        # delays can fall short of what the removal saves.
        # Past the first cell that stays, a single-load cell further up goes where the pin, less that cell's own
        # delay, stays at or above the floor. In final-20 the first cell ahead of a frame buffer's B_CLK drove
        # four macro pins from an input below the floor, and the two cells above it (0.24 ns) stayed too, which
        # left the read path to the capture registers at -0.101 ns.
        set taken 0
        set reached $time
        set kept 0
        foreach inst $chain {
          set input_time [expr {[skew_pin_time [[skew_input $inst] getName] $clock] - $above}]
          if {!$kept && $input_time >= $floor} {
            set reached $input_time
          } else {
            set kept 1
            if {[llength [skew_loads [[skew_output $inst] getNet]]] > 1} continue
            set delay [expr {[skew_pin_time [[skew_output $inst] getName] $clock] - $input_time - $above}]
            if {$reached - $delay < $floor} continue
            set reached [expr {$reached - $delay}]
          }
          lappend removals [$inst getName]
          lappend changed [$inst getName]
          incr taken
        }
        if {$taken} {
          puts [format "CLOCK SKEW %s: %d delay cells before %s removed, from %.3f ns to about %.3f ns" \
            $clock $taken $name $time $reached]
        }
      }

      # Early cones, outermost first; a sink clock pin stands for itself
      set candidates {}
      foreach entry $clock_cells {
        lassign $entry inst low high count
        if {$low < $floor && $high < $top} {
          lappend candidates [list [skew_input $inst] $low $high $count [skew_ancestors $inst]]
        }
      }
      dict for {name time} $::skew_time {
        if {$time < $floor} {
          set iterm [$block findITerm $name]
          set driver [[$iterm getNet] getFirstOutput]
          set above [expr {$driver ne "NULL" && [skew_is_clock_cell [$driver getInst]] ?
            [concat [list [[$driver getInst] getName]] [skew_ancestors [$driver getInst]]] : {}}]
          lappend candidates [list $iterm $time $time 1 $above]
        }
      }
      set chosen {}
      foreach entry [lsort -integer -decreasing -index 3 $candidates] {
        lassign $entry input low high count above
        set blocked 0
        foreach name $above {
          if {$name in $chosen || $name in $changed} {
            set blocked 1
            break
          }
        }
        if {$blocked} continue
        # A cone whose latest sink leaves no room for all the steps that its earliest needs is left to the cones
        # and pins inside it. In run final-20's second round, clk_adc's outer cone took one step of the three that
        # its frame-buffer A_CLK pins needed and kept them from their own, so every sink but those moved.
        set steps [expr {int(ceil(($floor - $low) / $::skew_step))}]
        if {$steps <= 0 || $high + $steps * $::skew_step > $top - 0.02} continue
        lappend chosen [[$input getInst] getName]
        lappend inserts [list $input $steps]
      }
      set shift 0.0
      dict for {name time} $::skew_time {
        set driver [[[$block findITerm $name] getNet] getFirstOutput]
        if {$driver ne "NULL" && [skew_is_clock_cell [$driver getInst]]} {
          set shift [expr {$shift + [skew_saved_above [$driver getInst]]}]
        }
      }
      dict set ::skew_mean_shift $clock [expr {$shift / [dict size $::skew_time]}]
      puts [format "CLOCK SKEW round %d %s: window %.3f to %.3f ns, %d chain buffers to remove, %d inputs to delay" \
        $round $clock $floor $top \
        [expr {[llength $removals] - $removals_before}] [expr {[llength $inserts] - $inserts_before}]]
    }
    if {![llength $removals] && ![llength $inserts]} break
    foreach name $removals {
      set inst [$block findInst $name]
      set input [[skew_input $inst] getNet]
      set output [[skew_output $inst] getNet]
      foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed_total
    }
    foreach entry $inserts {
      lassign $entry input steps
      lassign [[$input getInst] getLocation] x y
      for {set step 0} {$step < $steps} {incr step} {
        incr added
        add_buffer $block [$input getNet] [list $input] clk_skew_$added [expr {double($x) / $dbu}] \
          [expr {double($y) / $dbu}] sg13g2_buf_4
      }
    }
  }
  puts "CLOCK SKEW: $removed_total chain buffers removed, $added buffers added"
}

# CLK_CFG AGAINST CLK_DSP
# The crossings between clk_cfg and clk_dsp are timed, and clk_cfg's mean arrival is kept within 0.3 ns of
# clk_dsp's. The tree stage matched them on placement estimates, and routing left clk_cfg 0.254 ns late in run
# signoff-3. With the extracted wires loaded, delay cells at clk_cfg's port are taken out while it is more than
# 0.1 ns late, the longest that still fits first, or buffers added while it is more than 0.1 ns early. clk_dsp's
# mean is taken as it will be after the skew edits above.
# The port's delay cells lie on the func path only, and in shift and capture clk_cfg's registers take scan_clk
# through the scan mux behind a delay chain of their own. Trimming the port alone left the scan path 0.4 ns late
# in run final-19 (gaps of 0.361 and 0.440 ns in shift and capture). The scan chain is trimmed to the tree
# stage's rule: clk_cfg's scan input arrives as late as its clock input, less half of clk_dsp's scan lead. A
# probe clock on scan_clk times the scan inputs here, since the functional constraints leave them untimed.
proc trim_delay_chain {block pattern clock excess} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set delay [expr {[skew_pin_time [$inst getName]/X $clock] - [skew_pin_time [$inst getName]/A $clock]}]
    lappend cells [list [$inst getName] $delay]
  }
  set trimmed 0.0
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    if {$excess - $trimmed <= 0.1} break
    lassign $entry name delay
    if {$excess - $trimmed - $delay < -0.05} continue
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [loads_of $output] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set trimmed [expr {$trimmed + $delay}]
  }
  return $trimmed
}

proc add_delay_buffers {block net name shortfall} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[lindex [loads_of $net] 0] getInst] getLocation] x y
  set count [expr {max(0, int(ceil(($shortfall - 0.1) / 0.12)))}]
  for {set step 1} {$step <= $count} {incr step} {
    add_buffer $block $net [loads_of $net] $name$step [expr {double($x) / $dbu + 6 * $step}] \
      [expr {double($y) / $dbu}] sg13g2_buf_2
  }
  return $count
}

proc trim_clk_cfg {block dsp_mean cfg_mean} {
  set dsp_mux u_dsp_root.g_fast.u_scan_mux.u_cell
  set cfg_mux u_cfg_root.g_config.u_scan_mux.u_cell
  create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
  sta::worst_slack_cmd max
  set dsp_lead [expr {[skew_pin_time $dsp_mux/A0 clk_dsp] - [skew_pin_time $dsp_mux/A1 scan_probe]}]
  set clock_input [skew_pin_time $cfg_mux/A0 clk_cfg]
  set scan_input [skew_pin_time $cfg_mux/A1 scan_probe]

  set late [expr {$cfg_mean - $dsp_mean}]
  set removed 0.0
  set added 0
  if {$late > 0.1} {
    set removed [trim_delay_chain $block clk_cfg_delay* clk_cfg $late]
  } elseif {$late < -0.1} {
    set added [add_delay_buffers $block [[$block findBTerm clk_cfg] getNet] clk_cfg_trim [expr {-$late}]]
  }
  set clock_input [expr {$clock_input - $removed + 0.12 * $added}]

  set scan_late [expr {$scan_input - ($clock_input - $dsp_lead / 2)}]
  set scan_removed 0.0
  set scan_added 0
  if {$scan_late > 0.1} {
    set scan_removed [trim_delay_chain $block clk_cfg_scan_delay* scan_probe $scan_late]
  } elseif {$scan_late < -0.1} {
    set scan_added [add_delay_buffers $block [[[$block findInst $cfg_mux] findITerm A1] getNet] clk_cfg_scan_trim \
      [expr {-$scan_late}]]
  }
  delete_clock [get_clocks scan_probe]
  puts [format "CLK_CFG: %.3f ns after clk_dsp's mean to come, %.3f ns of delay cells removed, %d buffers added" \
    $late $removed $added]
  puts [format "CLK_CFG scan input: %.3f ns late against its clock input, %.3f ns of delay cells removed,\
    %d buffers added; clk_dsp scan input leads by %.3f ns" $scan_late $scan_removed $scan_added $dsp_lead]
}
