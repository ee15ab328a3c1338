source [file join [file dirname [info script]] kit.tcl]

read_corners
read_db $::env(PNR_DIR)/spares.odb
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8. The
# skew bound keeps the tree builder from spending skew on data paths, which would
# spread the port registers beyond what the port budgets allow.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2

# small clocks
# The tree builder can leave a gated clock of a few registers on its gate's output. A
# buffer after the gate gives such a net a tree of its own.
set block [ord::get_db_block]
set leaf_buffers 0
foreach net [$block getNets] {
  set driver NULL
  set clock_loads 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {($pin eq "CLK" && [string match sg13g2_*df* [$master getName]]) ||
        ([$master isBlock] && [string match *_CLK $pin])} {
      incr clock_loads
    }
  }
  if {$driver eq "NULL" || $clock_loads == 0} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|tie)} $master]} {
    continue
  }
  if {$clock_loads > 10} {
    puts "clock net [$net getName] has $clock_loads clock pins on $master and no tree"
    continue
  }
  puts "clock net [$net getName]: $clock_loads clock pins on $master"
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name clock_leaf_buffer -net_name clock_leaf_net
  incr leaf_buffers
}
puts "clock leaf buffers: $leaf_buffers"

# SPI output launch
# The SPI output's budget counts from the registers' mean clock arrival, and the flop that
# launches spi_miso sits at its pad, at the far end of a leaf. It takes its clock from
# higher up the tree (SPI output lead, below), which makes its clock earlier than the
# mean. Paths into the flop lose as much setup, which the SPI block has to spare, and
# gain as much hold.
proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc move_clock_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# first driver above a net that is not a buffer
proc driver_past_buffers {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set miso_net [[[$block findInst u_pad_spi_miso] findITerm c2p] getNet]
set miso_driver NULL
while {$miso_driver eq "NULL" && $miso_net ne "NULL"} {
  set driver [net_driver $miso_net]
  if {$driver eq "NULL"} {
    break
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set miso_driver $driver
  } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set miso_net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {$miso_driver eq "NULL"} {
  error "no flop drives the spi_miso pad through buffers"
}

# The two inverters that synthesis put between the flop and its pad stay. The pad's input
# lies some 270 um beyond the core's last row, and the flop driving that wire itself read
# 0.4 ns later at the pad than through the inverters at the tree stage (run r15).

# propagated clocks
# The port budgets follow the registers' clock arrival, so the constraints are read
# again now that the tree is built. The test modes come in here as well, since the
# memories' taps and the scan order are judged in them too.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_test_modes
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# memory clock taps
# The single-port memories' hold arcs are several times a flop's clock-to-Q (A_ADDR
# 0.34 ns against 0.15 ns at fast, 0.85 against 0.46 at slow), and the tree gives their
# clock pins the arrival of their own flops, so every input path would need delay. Each
# memory's two clock pins move up the tree a buffer at a time until the worst hold slack
# at its inputs reaches the repair margin at both corners and its read path has 0.6 ns
# of setup at slow, and never so far that setup into it falls below the setup margin.
# Setup counts in func, func125 and bist, hold in every mode. The clock gates and then
# the SPI output's launch flop come after the memories, which take their taps first.
# Hold margins of the three repairs are the 0.10 ns target plus each stage's timer
# against sign-off (make hold-difference, doc/plan.rst). The placement estimate reads
# the typical endpoint 0.006 ns above sign-off, and up to 0.26 ns at long scan and memory
# inputs, which only the last repair can see.
set cts_hold_margin 0.106
set corner_scenes {fast {fast func125_fast shift_fast bist_fast} slow {slow func125_slow shift_slow bist_slow}}
set hold_target $cts_hold_margin
set setup_floor 0.4
set read_floor 0.6

proc macro_slack {name direction delay scenes} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == $direction"]
  set side [expr {$direction eq "input" ? "-to" : "-through"}]
  set worst 1e3
  foreach path [find_timing_paths $side $pins -path_delay $delay -scenes $scenes \
      -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# hold into the memory at both corners, setup into it and out of it at slow
proc macro_figures {name} {
  global corner_scenes
  estimate_parasitics -placement
  return [list [macro_slack $name input min [dict get $corner_scenes fast]] \
    [macro_slack $name input min [dict get $corner_scenes slow]] \
    [macro_slack $name input max [dict get $corner_scenes slow]] \
    [macro_slack $name output max [dict get $corner_scenes slow]]]
}

# A tap higher up drives the cell through a buffer of its own halfway between the tap's
# driver and the cell, so the trunk sees one buffer's input and not the cell's pins and
# the whole wire to them, and the slew at the cell stays within the clock limit.
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_count 0

proc hang_on_tap {buffer tap sink} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap
  lassign [[net_driver $tap] getLocation] x1 y1
  lassign [$sink getLocation] x2 y2
  $buffer setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# One level at a time up the tree, while hold at the inputs or setup out of the cell
# misses its target and setup into it keeps the floor.
proc lead_clock {name clock_pins out_floor record {max_lead ""}} {
  global hold_target setup_floor tap_master tap_count block
  set leaf [[lindex $clock_pins 0] getNet]
  foreach iterm $clock_pins {
    if {[$iterm getNet] ne $leaf} {
      error "$name: its clock pins are on different nets"
    }
  }
  set taps [list $leaf]
  set figures [list [macro_figures $name]]
  set buffer NULL
  while {1} {
    lassign [lindex $figures end] hold_fast hold_slow setup_in setup_out
    puts $record "$name [expr {[llength $taps] - 1}] [join [lindex $figures end] { }]"
    if {$hold_fast >= $hold_target && $hold_slow >= $hold_target && $setup_out >= $out_floor} {
      break
    }
    set driver [net_driver [lindex $taps end]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
    # The kit's fanout limit of 8 holds on clock nets too, so a net that already drives
    # eight pins takes no tap, and the climb stops below it.
    if {[leaf_sinks $tap] >= 8} {
      puts $record "$name [llength $taps] [$tap getName] drives eight pins already"
      break
    }
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $tap_master clock_tap_$tap_count]
      $buffer setPlacementStatus PLACED
      set tap_net [odb::dbNet_create $block clock_tap_net_$tap_count]
      $tap_net setSigType CLOCK
      [$buffer findITerm X] connect $tap_net
      [$buffer findITerm A] connect $leaf
      incr tap_count
      move_clock_pins $clock_pins $tap_net
    }
    hang_on_tap $buffer $tap [$block findInst $name]
    set next [macro_figures $name]
    set lead [expr {$max_lead eq "" ? 0 : [mean_arrival] - [get_property [get_pins $name/[[[lindex $clock_pins 0] getMTerm] getName]] arrival_max_rise]}]
    if {[lindex $next 2] < $setup_floor || ($max_lead ne "" && $lead > $max_lead)} {
      puts $record "$name [llength $taps] [join $next { }] setup in below $setup_floor or lead $lead over the limit"
      if {[llength $taps] == 1} {
        move_clock_pins $clock_pins $leaf
        set tap_net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $tap_net
      } else {
        hang_on_tap $buffer [lindex $taps end] [$block findInst $name]
      }
      break
    }
    lappend taps $tap
    lappend figures $next
  }
  puts "clock of $name: [expr {[llength $taps] - 1}] levels up, on [[lindex $taps end] getName]\
    ([join [lindex $figures end] { }])"
}

set tap_record [open $::env(PNR_DIR)/clock_taps.txt w]
puts $tap_record "# cell level hold_in_fast hold_in_slow setup_in_slow setup_out_slow, in ns"
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lead_clock [$inst getName] [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]] \
      $read_floor $tap_record
  } elseif {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    lead_clock [$inst getName] [list [$inst findITerm B_CLK] [$inst findITerm B_BIST_CLK]] \
      $read_floor $tap_record
  }
}
# mean clock arrival of the clk_core registers, at the slow corner
proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e3 && $arrival < 1e3} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
close $tap_record

# gated branches
# The tree builder takes a clock gate's CLK pin for a sink like a flop's, so the flops
# behind the gate are clocked later than the flops that they exchange data with, by the
# gate's own delay and its subtree's. Each gate is balanced against those flops, found
# as the other ends of the worst setup paths from and to its own at the slow corner of
# the fast grade: where its flops' mean arrival is later than theirs by more than the
# tolerance, its CLK pin moves up the tree to the net whose arrival takes back most of
# that without overshooting it. It climbs through buffers one level at a time and
# through inverters two at a time, and only onto a net with room under the fanout
# limit of 8. A flop alone behind its gate is balanced in the same way, so no group
# is joined to another and the gating keeps its saving.
source [file join [file dirname [info script]] gating_report.tcl]
set gate_tolerance 0.05
set peer_scene func125_slow

proc pin_arrival {iterm} {
  return [clock_arrival_max [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [pin_arrival $iterm]
      if {$arrival ne ""} {
        return $arrival
      }
    }
  }
  return ""
}

proc mean_of {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# mean clock arrival of the flops at the far ends of the worst paths from and to a gate's own,
# on paths within one clock
proc peer_arrival {gate flops} {
  global peer_scene
  foreach flop $flops {
    set own([$flop getName]) 1
  }
  set clock_pins [lmap flop $flops {get_pins [$flop getName]/CLK}]
  set data_pins [lmap flop $flops {get_pins [$flop getName]/D}]
  set arrivals {}
  foreach {side pins far} [list -from $clock_pins endpoint -to $data_pins startpoint] {
    foreach path [find_timing_paths $side $pins -path_delay max -scenes $peer_scene \
        -group_path_count 50 -endpoint_path_count 1] {
      if {[get_property $path startpoint_clock] ne [get_property $path endpoint_clock]} {
        continue
      }
      set cell [get_cells -of_objects [get_property $path $far]]
      set name [get_full_name $cell]
      if {[info exists own($name)] || [info exists counted($name)]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set arrival [pin_arrival [$inst findITerm CLK]]
      if {$arrival ne ""} {
        set counted($name) 1
        lappend arrivals $arrival
      }
    }
  }
  return [list [mean_of $arrivals] [llength $arrivals]]
}

# nets above a clock pin that carry the clock's own polarity, nearest first
proc nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      lappend nets $net
    }
  }
  return $nets
}

# A memory's read-data registers are timed against the memory's own tap, which the taps
# above have set already, so their gates stay where they are.
proc captures_memory {flops} {
  foreach flop $flops {
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set driver [driver_past_buffers $data]
    if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set balance_record [open $::env(PNR_DIR)/gate_balance.txt w]
puts $balance_record "# gate flops peers late_before advance level, in ns, at $peer_scene"
set gates_moved 0
estimate_parasitics -placement
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set flops [flops_below $gate]
  set gate_clock [$gate findITerm CLK]
  if {[captures_memory $flops]} {
    puts $balance_record "[$gate getName] [llength $flops] - - - captures a memory's read"
    continue
  }
  set own_mean [mean_of [lmap flop $flops {
    set flop_time [pin_arrival [$flop findITerm CLK]]
    expr {$flop_time eq "" ? [continue] : $flop_time}
  }]]
  lassign [peer_arrival $gate $flops] peer_mean peers
  if {$own_mean eq "" || $peer_mean eq ""} {
    puts $balance_record "[$gate getName] [llength $flops] $peers - - no peers"
    continue
  }
  set late [expr {$own_mean - $peer_mean}]
  set gate_arrival [pin_arrival $gate_clock]
  set best NULL
  set best_advance 0.0
  set level 0
  foreach net [nets_above $gate_clock] {
    incr level
    set advance [expr {$gate_arrival - [net_arrival $net]}]
    if {$advance > $late + $gate_tolerance} {
      break
    }
    if {[leaf_sinks $net] < 8} {
      set best $net
      set best_advance $advance
      set best_level $level
    }
  }
  if {$late <= $gate_tolerance || $best eq "NULL"} {
    puts $balance_record [format "%s %d %d %.3f 0 0" [$gate getName] [llength $flops] $peers $late]
    continue
  }
  move_clock_pins [list $gate_clock] $best
  incr gates_moved
  puts $balance_record [format "%s %d %d %.3f %.3f %d" [$gate getName] [llength $flops] $peers $late \
    $best_advance $best_level]
}
close $balance_record
estimate_parasitics -placement
puts "gated branches: $gates_moved clock gates moved up the tree ($::env(PNR_DIR)/gate_balance.txt)"

# SPI output lead
# The output pad alone takes about 3.6 ns of the 4.16 ns that the budget leaves at the fast
# grade, so the launch flop's clock leads the registers' mean arrival by about 0.45 ns at the
# slow corner, inside sign-off's window of 0.5 ns for port registers. The eight nets of the
# free tree near the flop whose arrival promises a lead nearest to 0.45 ns are tried, each
# with taps of one buffer (sg13g2_buf_8, _4 or _2) or two in a row, and the flop takes the
# one that gives the output the most setup with a lead of at most 0.48 ns. A weak tap
# gives a slow edge at the flop, which costs clock-to-Q, and the kit's sg13g2_buf_1 also
# breaks sign-off's 150 ps limit of clock slew at the typical corner, so it is not tried.
set spi_lead 0.45
set spi_lead_limit 0.48
set spi_reach [expr {400 * [$block getDbUnitsPerMicron]}]
set spi_tries 8
set miso_clock [$miso_driver findITerm CLK]
set miso_leaf [$miso_clock getNet]
set candidates [dict create [$miso_leaf getName] $miso_leaf]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [distance $inst $miso_driver] > $spi_reach
      || [clock_gate_above $inst] ne ""} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL" || [pin_arrival $clock] eq ""} {
    continue
  }
  foreach net [concat [list [$clock getNet]] [nets_above $clock]] {
    dict set candidates [$net getName] $net
  }
}
set mean [mean_arrival]
set tap_delay 0.12
set ranked {}
dict for {name net} $candidates {
  set net_time [net_arrival $net]
  if {$net_time ne "" && [leaf_sinks $net] < 8} {
    lappend ranked [list $net [expr {abs($mean - $net_time - $tap_delay - $spi_lead)}]]
  }
}
proc tap_buffer {name net} {
  global block tap_master
  set buffer [odb::dbInst_create $block $tap_master $name]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  [$buffer findITerm A] connect $net
  return $buffer
}

# A tap is one buffer, or two in a row where one alone leads too far. The second
# buffer stands beside the flop, and with one buffer alone it hangs on nothing, so that
# it loads no try of one buffer.
proc spi_tap_on {net sizes} {
  global spi_taps miso_driver miso_clock
  lassign $spi_taps first second
  $first swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $sizes 0]]
  hang_on_tap $first $net $miso_driver
  set first_net [[$first findITerm X] getNet]
  set second_input [$second findITerm A]
  if {[$second_input getNet] ne "NULL"} {
    $second_input disconnect
  }
  if {[llength $sizes] == 1} {
    move_clock_pins [list $miso_clock] $first_net
    return
  }
  $second swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $sizes 1]]
  $second_input connect $first_net
  move_clock_pins [list $miso_clock] [[$second findITerm X] getNet]
}

set spi_taps [list [tap_buffer clock_tap_$tap_count $miso_leaf] \
  [tap_buffer clock_tap_[expr {$tap_count + 1}] $miso_leaf]]
incr tap_count 2
[lindex $spi_taps 1] setLocation {*}[$miso_driver getLocation]
set spi_record [open $::env(PNR_DIR)/spi_lead.txt w]
puts $spi_record "# tap net, buffers, lead at slow, setup into the flop at slow, setup of spi_miso at slow, in ns"
set best NULL
set best_setup -1e3
foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$spi_tries - 1}]] {
  set net [lindex $entry 0]
  foreach sizes {8 4 2 {8 8} {4 8}} {
    spi_tap_on $net $sizes
    lassign [macro_figures [$miso_driver getName]] hold_fast hold_slow setup_in setup_out
    set lead [expr {[mean_arrival] - [pin_arrival $miso_clock]}]
    puts $spi_record [format "%s buf_%s %.3f %.3f %.3f" [$net getName] [join $sizes +buf_] $lead $setup_in $setup_out]
    if {$lead <= $spi_lead_limit && $setup_in >= $setup_floor && $setup_out > $best_setup} {
      set best [list $net $sizes]
      set best_setup $setup_out
    }
  }
}
if {$best eq "NULL"} {
  error "spi_miso: no tap within reach gives a lead up to $spi_lead_limit ns"
}
lassign $best net sizes
spi_tap_on $net $sizes
if {[llength $sizes] == 1} {
  set unused [lindex $spi_taps 1]
  set unused_net [[$unused findITerm X] getNet]
  odb::dbInst_destroy $unused
  odb::dbNet_destroy $unused_net
}
estimate_parasitics -placement
set spi_lead_found [expr {[mean_arrival] - [pin_arrival $miso_clock]}]
puts $spi_record "chosen [$net getName] buf_[join $sizes +buf_] lead [format %.3f $spi_lead_found]"
close $spi_record
puts "clock of [$miso_driver getName]: on [$net getName] through buf_[join $sizes +buf_], lead\
  [format %.3f $spi_lead_found] ns at slow"

source [file join [file dirname [info script]] scan_chains.tcl]

# flop pairs
# A flop whose D comes straight from another flop's Q, or through buffers alone, holds
# only by that flop's clock-to-Q, so the pair should share a leaf. Where the tree put them on two leaves and
# the capturing flop is clocked later, the capturing flop moves to the launching flop's
# leaf, or the other way round, if that leaf has room under the fanout limit of 8 and
# its driver is within 60 um. Both leaves must hang below the same clock gate.

proc near_driver {flop net limit} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {[distance $flop $driver] <= $limit}]
}

set pair_limit [expr {60 * [$block getDbUnitsPerMicron]}]
set pairs {}
foreach capture [$block getInsts] {
  if {![string match sg13g2_sdf* [[$capture getMaster] getName]]} {
    continue
  }
  set data [[$capture findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set launch [driver_past_buffers $data]
  if {$launch eq "NULL" || ![string match sg13g2_sdf* [[$launch getMaster] getName]]} {
    continue
  }
  set capture_leaf [[$capture findITerm CLK] getNet]
  set launch_leaf [[$launch findITerm CLK] getNet]
  if {$capture_leaf eq $launch_leaf || [llength [net_clocks $capture_leaf]] == 0
      || [driver_past_buffers $capture_leaf] ne [driver_past_buffers $launch_leaf]} {
    continue
  }
  set paired($capture) 1
  set paired($launch) 1
  lappend pairs [list $capture $launch]
}

# A full leaf can still take the flop in exchange for one of its own that is in no pair
# and lies as near the other leaf's driver.
proc exchange {flop leaf other_leaf} {
  global paired pair_limit
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {![$iterm isInputSignal] || [info exists paired($other)]
        || ![string match sg13g2_sdf* [[$other getMaster] getName]]
        || ![near_driver $other $other_leaf $pair_limit]} {
      continue
    }
    move_clock_pins [list [$other findITerm CLK]] $other_leaf
    move_clock_pins [list [$flop findITerm CLK]] $leaf
    return 1
  }
  return 0
}

set pairs_moved 0
set pairs_left 0
foreach pair $pairs {
  lassign $pair capture launch
  set capture_leaf [[$capture findITerm CLK] getNet]
  set launch_leaf [[$launch findITerm CLK] getNet]
  if {$capture_leaf eq $launch_leaf || [get_property [get_pins [$capture getName]/CLK] arrival_min_rise]
      <= [get_property [get_pins [$launch getName]/CLK] arrival_min_rise]} {
    continue
  }
  set capture_near [near_driver $capture $launch_leaf $pair_limit]
  set launch_near [near_driver $launch $capture_leaf $pair_limit]
  if {$capture_near && [leaf_sinks $launch_leaf] < 8} {
    move_clock_pins [list [$capture findITerm CLK]] $launch_leaf
  } elseif {$launch_near && [leaf_sinks $capture_leaf] < 8} {
    move_clock_pins [list [$launch findITerm CLK]] $capture_leaf
  } elseif {!($capture_near && [exchange $capture $launch_leaf $capture_leaf])
      && !($launch_near && [exchange $launch $capture_leaf $launch_leaf])} {
    incr pairs_left
    continue
  }
  incr pairs_moved
}
puts "flop pairs: [llength $pairs] on two leaves, $pairs_moved moved onto one, $pairs_left without room"
estimate_parasitics -placement

# scan order
# The chains were stitched by placement before the tree existed, so a hop could run
# from a flop to one that is clocked later, with up to the skew bound against its
# hold. Each chain keeps its flops, its clock and its falling tail, and is walked
# again from the flop nearest its scan input pad. Every hop goes to the nearest flop
# whose link holds by the tree stage's margin in shift at the fast corner, whether it
# is clocked earlier or later. The rising tail is the earliest flop that can end the
# chain, but for the SPI output's launch flop, whose load is on the port budget.
set chain_file [open $::env(PNR_DIR)/chains.txt]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set chain_heads {}
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    lappend chain_heads $line
    continue
  }
  lassign [split $line " "] index position edge name
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "chains.txt: no flop $name"
  }
  lappend chain_flops($index) $flop
  set falling($name) [expr {$edge eq "fall"}]
}
# The spares' flops have no clock and stand on no chain.
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [llength [net_clocks [[$inst findITerm CLK] getNet]]] > 0} {
    set domain_of([$inst getName]) [lindex [flop_domain $inst] 0]
  }
}

proc clock_arrival {flop} {
  return [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
}

proc by_arrival {flops} {
  global arrival
  return [lmap entry [lsort -real -index 1 [lmap flop $flops {list $flop $arrival($flop)}]] {
    lindex $entry 0
  }]
}

# hold of a link in shift at fast
# Pin properties give the worst over all scenes, so the figures are read from the timer's
# paths of scene shift_fast. A link from A to B holds by A's early arrival at Q less B's
# required time at SCD, plus the clock pessimism that the two clock paths share. The
# required time is taken without the pessimism of the stitched link, and the shared part
# is the late less the early arrival at the last output pin that both clock paths pass,
# as the timer takes it. The new link's wire is left out, which is conservative, because
# it only delays the data.
set link_scene shift_fast

# early or late arrivals by the rising clock edge, by transition
proc scene_arrivals {pin min_max} {
  global link_scene
  set arrivals {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        # a tag reads: index, scene, transition with min or max, clock, clock edge
        set tag [$path tag]
        if {[lindex $tag 1] ne $link_scene || [lindex $tag 4] ne "^"} {
          continue
        }
        set time [expr {[$path arrival] * 1e9}]
        if {[dict exists $arrivals $edge]} {
          set time [expr {$min_max eq "min" ? min($time, [dict get $arrivals $edge])
            : max($time, [dict get $arrivals $edge])}]
        }
        dict set arrivals $edge $time
      }
      $paths finish
    }
  }
  return $arrivals
}

proc clock_credit {pin} {
  set early [scene_arrivals $pin min]
  set late [scene_arrivals $pin max]
  set credit ""
  dict for {edge time} $early {
    if {[dict exists $late $edge]} {
      set spread [expr {[dict get $late $edge] - $time}]
      set credit [expr {$credit eq "" ? $spread : min($credit, $spread)}]
    }
  }
  return [expr {$credit eq "" ? 0.0 : $credit}]
}

foreach index [lsort -integer [array names chain_flops]] {
  foreach flop $chain_flops($index) {
    set name [$flop getName]
    set arrival($flop) [clock_arrival $flop]
    set leaf($flop) [[[$flop findITerm CLK] getNet] getName]
    lassign [$flop getLocation] flop_x($flop) flop_y($flop)
    set q_arrival($flop) [scene_arrivals [get_pins $name/Q] min]
    set scd_required($flop) {}
    set clock_nodes($flop) {}
    set on_clock_path($flop) {}
    foreach end [find_timing_paths -to [get_pins $name/SCD] -path_delay min -scenes $link_scene \
        -endpoint_path_count 2] {
      set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
      dict set scd_required($flop) $edge [expr {([$end data_required_time] - [$end crpr]) * 1e9}]
      if {[llength $clock_nodes($flop)] > 0} {
        continue
      }
      foreach pin [[$end target_clk_path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set node [get_full_name $pin]
        if {![info exists credit($node)]} {
          set credit($node) [clock_credit $pin]
        }
        lappend clock_nodes($flop) $node
        dict set on_clock_path($flop) $node 1
      }
    }
    if {[dict size $scd_required($flop)] != 2} {
      error "$name/SCD has no hold check of both edges in $link_scene"
    }
  }
}

proc link_slack {from to} {
  global q_arrival scd_required clock_nodes on_clock_path credit
  set shared 0.0
  foreach node $clock_nodes($from) {
    if {[dict exists $on_clock_path($to) $node]} {
      set shared $credit($node)
      break
    }
  }
  set slack 1e3
  dict for {edge required} $scd_required($to) {
    set slack [expr {min($slack, [dict get $q_arrival($from) $edge] - $required)}]
  }
  return [expr {$slack + $shared}]
}

proc hop_length {first second} {
  global flop_x flop_y
  return [expr {abs($flop_x($first) - $flop_x($second)) + abs($flop_y($first) - $flop_y($second))}]
}

# Where the nearest flop that holds lies beyond reach (100 um), the hop takes the flop
# within reach whose link has the most slack and leaves its deficit to hold repair,
# because a hold cell costs far less wire than a long hop. Only with no flop left within
# reach does the walk go further, to the nearest flop that holds or else to the one with
# the most slack.
set scan_reach [expr {100 * [$block getDbUnitsPerMicron]}]

proc walk_chain {members head tail} {
  global cts_hold_margin scan_reach miso_driver
  set left {}
  foreach flop $members {
    if {$flop ne $tail && $flop ne $head} {
      lappend left $flop
    }
  }
  set current $head
  set order [list $head]
  while {[llength $left] > 0} {
    set by_gap [lsort -integer -index 1 [lmap flop $left {list $flop [hop_length $current $flop]}]]
    # The SPI output's launch flop links to the flop beside it, so that its scan wire adds
    # little to the load on its pad's net, and leaves any hold deficit to repair.
    if {$current eq $miso_driver} {
      set best [lindex $by_gap 0 0]
      puts "scan link of [$miso_driver getName]: [$best getName], [format %.1f [expr {[lindex $by_gap 0 1]\
        / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um"
      lappend order $best
      set left [lsearch -all -inline -not -exact $left $best]
      set current $best
      continue
    }
    set best NULL
    set best_gap 0
    foreach entry $by_gap {
      lassign $entry flop best_gap
      if {[link_slack $current $flop] >= $cts_hold_margin} {
        set best $flop
        break
      }
    }
    if {$best eq "NULL" || $best_gap > $scan_reach} {
      set near NULL
      set near_slack 0
      foreach entry $by_gap {
        lassign $entry flop flop_gap
        if {$flop_gap > $scan_reach} {
          break
        }
        set slack [link_slack $current $flop]
        if {$near eq "NULL" || $slack > $near_slack} {
          set near $flop
          set near_slack $slack
        }
      }
      if {$near ne "NULL"} {
        set best $near
      } elseif {$best eq "NULL"} {
        foreach flop $left {
          set slack [link_slack $current $flop]
          if {$best eq "NULL" || $slack > $near_slack} {
            set best $flop
            set near_slack $slack
          }
        }
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set current $best
  }
  return [concat $order [list $tail]]
}

# runs moved
# The walk leaves stragglers that it reaches at last by long hops. A run of one to three
# flops moves, either way round, next to one of the eight flops nearest either of its
# ends, where that shortens the chain and every new link holds by the margin.
proc holds {from to} {
  global falling cts_hold_margin
  return [expr {$falling([$to getName]) || [link_slack $from $to] >= $cts_hold_margin}]
}

proc shorten_chain {order} {
  foreach flop $order {
    set by_gap [lsort -integer -index 1 [lmap other $order {
      if {$other eq $flop} continue
      list $other [hop_length $flop $other]
    }]]
    set near($flop) [lmap entry [lrange $by_gap 0 7] {lindex $entry 0}]
  }
  set last [expr {[llength $order] - 1}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach length {1 2 3} {
      set first 1
      while {$first + $length <= $last} {
        set position 0
        foreach flop $order {
          set index($flop) $position
          incr position
        }
        set end [expr {$first + $length - 1}]
        set run [lrange $order $first $end]
        set before [lindex $order [expr {$first - 1}]]
        set after [lindex $order [expr {$end + 1}]]
        set saved [expr {[hop_length $before [lindex $run 0]]
          + [hop_length [lindex $run end] $after] - [hop_length $before $after]}]
        set best ""
        set best_gain 0
        if {$saved > 0 && [holds $before $after]} {
          foreach tip [lsort -unique [list [lindex $run 0] [lindex $run end]]] {
            foreach other $near($tip) {
              foreach left [list [expr {$index($other) - 1}] $index($other)] {
                if {$left < 0 || $left >= $last || ($left >= $first - 1 && $left <= $end)} {
                  continue
                }
                set a [lindex $order $left]
                set b [lindex $order [expr {$left + 1}]]
                foreach way [list $run [lreverse $run]] {
                  set gain [expr {$saved - [hop_length $a [lindex $way 0]]
                    - [hop_length [lindex $way end] $b] + [hop_length $a $b]}]
                  if {$gain <= $best_gain || ![holds $a [lindex $way 0]]
                      || ![holds [lindex $way end] $b]} {
                    continue
                  }
                  if {$way ne $run && $length > 1} {
                    set inner 1
                    foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
                      if {![holds $from $to]} {
                        set inner 0
                        break
                      }
                    }
                    if {!$inner} {
                      continue
                    }
                  }
                  set best [list $a $way]
                  set best_gain $gain
                }
              }
            }
          }
        }
        if {$best eq ""} {
          incr first
          continue
        }
        lassign $best a way
        set order [lreplace $order $first $end]
        set order [linsert $order [expr {[lsearch -exact $order $a] + 1}] {*}$way]
        set moved 1
      }
    }
  }
  return $order
}

# scan input pads
proc pad_location {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm p2c]
      lassign [$output getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  error "no pad on port $port"
}

set chain_record [open $::env(PNR_DIR)/scan_chains.txt w]
# A hop counts as later when it goes to another leaf clocked over 5 ps later, about the
# spread inside a leaf.
set arrival_tolerance 0.005
set long_hop [expr {200 * [$block getDbUnitsPerMicron]}]
set totals {flops 0 later 0 short 0 long 0 length 0}
foreach index [lsort -integer [array names chain_flops]] {
  set members $chain_flops($index)
  set tail [lindex $members end]
  if {!$falling([$tail getName])} {
    set tail NULL
    foreach flop [by_arrival $members] {
      if {$flop ne $miso_driver && [ends_cleanly $flop]} {
        set tail $flop
        break
      }
    }
    if {$tail eq "NULL"} {
      error "chain $index: no flop can end it"
    }
  }
  lassign [pad_location [lindex [lindex $chain_heads $index] 5]] pad_x pad_y
  set head NULL
  set head_gap 0
  foreach flop $members {
    set pad_gap [expr {abs($flop_x($flop) - $pad_x) + abs($flop_y($flop) - $pad_y)}]
    if {$flop ne $tail && ($head eq "NULL" || $pad_gap < $head_gap)} {
      set head $flop
      set head_gap $pad_gap
    }
  }
  set order [shorten_chain [walk_chain $members $head $tail]]

  # hops to a later arrival, under the hold margin and over 200 um, and link length
  set figures [list flops [llength $order] later 0 short 0 long 0 length 0]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {$leaf($to) ne $leaf($from) && $arrival($to) > $arrival($from) + $arrival_tolerance} {
      dict incr figures later
    }
    if {!$falling([$to getName]) && [link_slack $from $to] < $cts_hold_margin} {
      dict incr figures short
    }
    set hop [hop_length $from $to]
    if {$hop > $long_hop} {
      dict incr figures long
    }
    dict incr figures length $hop
  }
  dict for {key value} $figures {
    dict incr totals $key $value
  }

  # new links
  # Buffers that the stitching put on the old links lose their loads and go.
  set gate [$block findInst u_scan_in_gate_$index]
  set previous [[$gate findITerm X] getNet]
  set old_nets {}
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    lappend old_nets [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [q_net $flop]
  }
  set scan_output [[$block findInst u_scan_mux_$index] findITerm A1]
  lappend old_nets [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  foreach net [lsort -unique $old_nets] {
    if {[$block findNet [$net getName]] ne "NULL"} {
      remove_unloaded $net
    }
  }
  lassign [[lindex $order 0] getLocation] x y
  $gate setLocation $x $y

  puts "chain $index: [dict get $figures flops] flops, head [[lindex $order 0] getName],\
    tail [[lindex $order end] getName], [dict get $figures later] hops to a later arrival,\
    [dict get $figures short] under the hold margin, [dict get $figures long] over 200 um,\
    links [format %.1f [expr {[dict get $figures length] / 1e3 / [$block getDbUnitsPerMicron]}]] mm"
  puts $chain_record [lindex $chain_heads $index]
  set position 0
  foreach flop $order {
    set edge [expr {$falling([$flop getName]) ? "fall" : "rise"}]
    puts $chain_record "$index $position $edge [$flop getName]"
    incr position
  }
}
close $chain_record
puts "scan order: [dict get $totals flops] flops, [dict get $totals later] hops to a later arrival,\
  [dict get $totals short] under the hold margin, [dict get $totals long] over 200 um,\
  links [format %.1f [expr {[dict get $totals length] / 1e3 / [$block getDbUnitsPerMicron]}]] mm"

# The new links are wired by repair like any other net.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# The timer's own count of the new links under the margin, against the walk's estimate
set scan_data_pins {}
foreach index [array names chain_flops] {
  foreach flop $chain_flops($index) {
    if {!$falling([$flop getName])} {
      lappend scan_data_pins [get_pins [$flop getName]/SCD]
    }
  }
}
set short_links [find_timing_paths -to $scan_data_pins -path_delay min -scenes $link_scene \
  -slack_max $cts_hold_margin -group_path_count [llength $scan_data_pins] -endpoint_path_count 1]
puts "scan links under the hold margin in $link_scene: [dict get $totals short] by the walk,\
  [llength $short_links] by the timer"


# The SPI output's flop takes the larger size and keeps it through the repairs.
$miso_driver swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set_dont_touch [get_cells [$miso_driver getName]]

# timing repair
# Setup keeps 0.4 ns in hand, because the placement estimate reads about 0.3 ns better
# than the extracted wires on the transform's adders. Hold is repaired in every mode.
repair_timing -setup -setup_margin 0.4
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 5 -format full \
  -fields {slew capacitance fanout} > $::env(PNR_DIR)/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(PNR_DIR)/cts_hold.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency
report_design_area

# clock gates
gating_report $::env(PNR_DIR)/cts_gating.rpt {slow func125_slow shift_slow bist_slow} 3000

write_db $::env(PNR_DIR)/cts.odb
write_def $::env(PNR_DIR)/cts.def
