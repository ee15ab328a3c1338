# Clock gates after the tree: enable slack, and setup between gated and free branches

# the gate above a cell's clock pin, through the tree's buffers and inverters
proc clock_gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return [$driver getName]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the flops that a gate clocks, through the buffers and inverters below it
proc flops_below {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_*df* $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc clock_arrival_max {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < -1e3 || $arrival > 1e3} {
    return ""
  }
  return $arrival
}

# $scenes are the setup scenes to read, $path_count the worst paths searched
proc gating_report {file_name scenes path_count} {
  set block [ord::get_db_block]
  set report [open $file_name w]

  # enables
  # The gate's setup check at GATE is against its own clock, which arrives before its
  # flops' clocks, so the lead is printed beside the slack.
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max -scenes $scenes]
    if {![llength $paths]} {
      lappend rows [list $name "" "" [llength [flops_below $inst]]]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set gate_arrival [clock_arrival_max [get_pins $name/CLK]]
    set sum 0.0
    set count 0
    foreach flop [flops_below $inst] {
      set arrival [clock_arrival_max [get_pins [$flop getName]/CLK]]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    set lead [expr {$count && $gate_arrival ne "" ? $sum / $count - $gate_arrival : ""}]
    lappend rows [list $name $slack $lead $count]
  }
  set timed [lsort -real -index 1 [lsearch -all -inline -not -index 1 $rows ""]]
  set untimed [lsearch -all -inline -index 1 $rows ""]
  puts $report "Clock gate enables, setup at $scenes, ns"
  puts $report [format "%-64s %8s %8s %6s" gate slack lead flops]
  foreach row [lrange $timed 0 19] {
    lassign $row name slack lead count
    puts $report [format "%-64s %8.3f %8s %6d" $name $slack [expr {$lead eq "" ? "-" : [format %.3f $lead]}] $count]
  }
  set leads [lsort -real [lmap row $timed {expr {[lindex $row 2] eq "" ? [continue] : [lindex $row 2]}}]]
  if {[llength $leads]} {
    puts $report "gate clock ahead of its flops' mean: [format %.3f [lindex $leads 0]] to [format %.3f [lindex $leads end]] ns"
  }
  puts $report "gates: [llength $rows], timed [llength $timed], untimed [llength $untimed]"
  foreach row $untimed {
    puts $report "untimed enable: [lindex $row 0]"
  }
  if {[llength $timed]} {
    puts "clock gate enables: [llength $timed] timed, worst [format %.3f [lindex $timed 0 1]] ns\
      at [lindex $timed 0 0]"
  }

  # branches
  # Each of the worst paths between two flops is classed by the gates above its launch
  # and capture flops: free or gated, and for two gated flops the same gate or another.
  set class_worst [dict create]
  set class_count [dict create]
  set examples {}
  set near_slack 1.0
  set near_paths {}
  foreach path [find_timing_paths -path_delay max -scenes $scenes -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    # The same ends can come once for each scene; the first is the worst.
    set ends "[get_full_name $start] [get_full_name $end]"
    if {[info exists seen($ends)]} {
      continue
    }
    set seen($ends) 1
    set launch [$block findInst [get_full_name [get_cells -of_objects $start]]]
    set capture [$block findInst [get_full_name [get_cells -of_objects $end]]]
    if {$launch eq "NULL" || $capture eq "NULL" || [$launch findITerm CLK] eq "NULL"
        || [$capture findITerm CLK] eq "NULL"} {
      continue
    }
    set launch_gate [clock_gate_above $launch]
    set capture_gate [clock_gate_above $capture]
    if {$launch_gate eq "" && $capture_gate eq ""} {
      set class free-free
    } elseif {$launch_gate eq ""} {
      set class free-gated
    } elseif {$capture_gate eq ""} {
      set class gated-free
    } elseif {$launch_gate eq $capture_gate} {
      set class same-gate
    } else {
      set class gated-gated
    }
    set slack [get_property $path slack]
    if {$slack < $near_slack} {
      lappend near_paths [list $class $slack [expr {[$path clk_skew] * 1e9}] [$launch getName] [$capture getName]]
    }
    dict incr class_count $class
    if {![dict exists $class_worst $class] || $slack < [dict get $class_worst $class]} {
      dict set class_worst $class $slack
    }
    if {$class in {free-gated gated-free gated-gated} && [llength $examples] < 15} {
      lappend examples [list $class $slack $launch $capture [get_full_name $start] [get_full_name $end]]
    }
  }
  puts $report "\nSetup of the $path_count worst paths by branch, ns"
  puts $report [format "%-11s %6s %8s" class paths worst]
  foreach class {free-free free-gated gated-free gated-gated same-gate} {
    if {[dict exists $class_count $class]} {
      puts $report [format "%-11s %6d %8.3f" $class [dict get $class_count $class] [dict get $class_worst $class]]
      puts "setup $class: [dict get $class_count $class] paths, worst [format %.3f [dict get $class_worst $class]] ns"
    }
  }
  puts $report "\nWorst paths across branches: class, slack, launch, capture"
  foreach example $examples {
    lassign $example class slack launch capture
    puts $report [format "%-11s %8.3f  %s -> %s" $class $slack [$launch getName] [$capture getName]]
  }

  # Skew is the launch clock's latency less the capture clock's, so a positive skew
  # takes setup from the path.
  puts $report "\nPaths under $near_slack ns of setup: class, slack, skew, launch, capture"
  foreach entry $near_paths {
    lassign $entry class slack skew launch capture
    puts $report [format "%-11s %8.3f %7.3f  %s -> %s" $class $slack $skew $launch $capture]
  }
  foreach class {free-free free-gated gated-free gated-gated same-gate} {
    set skews [lmap entry $near_paths {expr {[lindex $entry 0] eq $class ? [lindex $entry 2] : [continue]}}]
    if {[llength $skews]} {
      set skews [lsort -real $skews]
      puts "paths under $near_slack ns, $class: [llength $skews], skew [format %.3f [lindex $skews 0]]\
        to [format %.3f [lindex $skews end]] ns"
    }
  }

  # The worst path of each class across branches, with both clock paths
  set shown {}
  foreach example $examples {
    lassign $example class slack launch capture start end
    if {$class in $shown} {
      continue
    }
    lappend shown $class
    sta::redirect_string_begin
    report_checks -scenes $scenes -path_delay max -from [get_pins $start] -to [get_pins $end] \
      -format full_clock_expanded -digits 3
    puts $report "\n$class\n[sta::redirect_string_end]"
  }
  close $report
}
