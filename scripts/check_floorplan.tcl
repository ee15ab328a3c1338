# Floorplan and scan checks on a placed DEF and the settings of its run

source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow spare_names.tcl]

foreach file $lef_files {
  read_lef $file
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] >= 2} {
      dict set settings [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
}

set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-14s %s" $item $text]
  } else {
    puts [format "FAIL  %-14s %s" $item $text]
    incr failures
  }
}

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# targets of the plan
set utilization_target {44 60}
set channel_min 40
set halo_min 20
set edge_slack 10
set signal_layer_max Metal5
set planned_memories {
  u_sram_sb0 {south upright north}
  u_sram_sb1 {south upright north}
  u_sram_sb2 {north upright south}
  u_sram_sb3 {north upright south}
  u_sram_sig {south unrotated band}
  u_sram_l1 {east turned west}
  u_sram_l3 {east turned west}
  u_sram_l2 {west turned inner_west}
  u_sram_out {west turned east}
}
set planned_pads {
  west {pix_data_0 pix_data_1 pix_data_2 pix_data_3 pix_data_4 pix_data_5 vss
        pix_data_6 pix_data_7 pix_data_8 pix_data_9 pix_data_10 pix_data_11 vdd
        pix_lval pix_fval}
  north {clk_pix test_mode scan_en iovdd rst_n vdd spi_cs_n spi_sck
         spi_mosi spi_miso vss iovss clk_core iovdd irq clk_mm}
  east {mm_data_9 vdd mm_data_10 vss mm_data_11 iovdd mm_data_12 iovss
        mm_data_13 vdd mm_data_14 vss mm_data_15 mm_sync mm_valid mm_ready}
  south {mm_data_0 vss mm_data_1 vdd mm_data_2 iovss mm_data_3 iovdd
         mm_data_4 vss mm_data_5 vdd mm_data_6 iovss mm_data_7 mm_data_8}
}

lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# utilization
set cell_area 0.0
set memory_area 0.0
set memories {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    lappend memories $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] \
      && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
lassign $utilization_target low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of %.3f mm2 (cells %.3f mm2, memories %.3f mm2), target %s%% to %s%%" \
    $utilization [expr {$core_area / 1e6}] [expr {$cell_area / 1e6}] \
    [expr {$memory_area / 1e6}] $low $high]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
# The outline is the one fixed from 52% utilization of the routed design.
verdict [expr {abs($die_width - 2301) <= 2 && abs($die_height - 2301) <= 2
  && abs($core_width - 1731) <= 2 && abs($core_height - 1731) <= 2}] outline \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, fixed at 2301 and 1731" \
    $die_width $die_height $core_width $core_height]

# memories
# The pin edge is measured on the placed pins, so a wrong orientation shows however
# the master is drawn.
proc pin_side {inst} {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
      continue
    }
    lassign [microns [$iterm getBBox]] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] \
    south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

set placed_memory {}
dict for {name plan} $planned_memories {
  set found {}
  foreach inst $memories {
    if {[string match *$name* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 memory "$name matches [llength $found] memories"
    continue
  }
  set inst [lindex $found 0]
  dict set placed_memory $name $inst
  lassign $plan side turn band
  set orient [$inst getOrient]
  set turned [expr {[lsearch {R90 R270 MXR90 MYR90} $orient] >= 0}]
  set side_seen [pin_side $inst]
  set turn_ok [expr {$turn eq "turned" ? $turned : !$turned}]
  if {$turn eq "unrotated"} {
    set turn_ok [expr {$orient eq "R0"}]
  }
  verdict [expr {$side_seen eq $side && $turn_ok}] orientation \
    "$name $orient, pins $side_seen (planned $side, $turn)"
}

# Position bands: the north and south pairs on their core edges, the west columns
# and OUT on theirs, SIG inside the band between the pairs.
proc edges {name} {
  global placed_memory
  return [microns [[dict get $placed_memory $name] getBBox]]
}
if {[dict size $placed_memory] == [dict size $planned_memories]} {
  dict for {name plan} $planned_memories {
    lassign [edges $name] x0 y0 x1 y1
    switch [lindex $plan 2] {
      north { set ok [expr {$core_y1 - $y1 <= $edge_slack}] }
      south { set ok [expr {$y0 - $core_y0 <= $edge_slack}] }
      west { set ok [expr {$x0 - $core_x0 <= $edge_slack}] }
      east {
        set ok [expr {$core_x1 - $x1 <= $edge_slack
          && $y0 < ($core_y0 + $core_y1) / 2}]
      }
      inner_west {
        set ok [expr {$x0 > [lindex [edges u_sram_l1] 2] + 100
          && $x1 < ($core_x0 + $core_x1) / 2}]
      }
      band {
        set ok [expr {$y0 > [lindex [edges u_sram_sb2] 3]
          && $y1 < [lindex [edges u_sram_sb0] 1]}]
      }
    }
    verdict $ok position [format "%s at (%.2f, %.2f) to (%.2f, %.2f), planned %s" \
      $name $x0 $y0 $x1 $y1 [lindex $plan 2]]
  }
}

# channels
set narrowest 1e9
for {set i 0} {$i < [llength $memories]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    lassign [microns [[lindex $memories $i] getBBox]] ax0 ay0 ax1 ay1
    lassign [microns [[lindex $memories $j] getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {min($ay1, $by1) > max($ay0, $by0)} {
      set narrowest [expr {min($narrowest, $gap_x)}]
    } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
      set narrowest [expr {min($narrowest, $gap_y)}]
    } else {
      set narrowest [expr {min($narrowest, max($gap_x, $gap_y))}]
    }
  }
}
verdict [expr {$narrowest >= $channel_min}] channels \
  [format "narrowest gap between memories %.2f um, at least %s" $narrowest $channel_min]

# keep-outs
set halo [lindex [dict get $settings halo] 0]
verdict [expr {$halo >= $halo_min}] halo "setting $halo um, at least $halo_min"
set keep_outs {}
foreach inst $memories {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
    [expr {$x1 + $halo}] [expr {$y1 + $halo}]] "halo of [$inst getName]"
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
  lappend keep_outs [microns [$blockage getBBox]] "channel blockage"
  incr channel_blockages
}
verdict [expr {$channel_blockages > 0}] blockages "$channel_blockages channel blockages"
set intruders 0
set example ""
foreach inst $cells {
  set box [microns [$inst getBBox]]
  foreach {region what} $keep_outs {
    if {[overlap $box $region]} {
      incr intruders
      if {$example eq ""} {
        set example " such as [$inst getName] in the $what"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keep-outs \
  "$intruders cells in halos or channel blockages$example"

# pads
set pad_slack 1.0
dict for {side names} $planned_pads {
  set count [dict create]
  set previous -1e9
  set wrong {}
  foreach entry $names {
    if {[lsearch {vdd vss iovdd iovss} $entry] >= 0} {
      dict incr count $entry 0
      set pad u_pad_${entry}_${side}_[dict get $count $entry]
      dict incr count $entry
    } else {
      set pad u_pad_$entry
    }
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
      lappend wrong "$pad missing"
      continue
    }
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
      south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set ok [expr {[lindex [lsort -real -stride 2 -index 1 $distance] 0] eq $side}]
    set along [expr {$side eq "west" || $side eq "east" ? $y : $x}]
    if {!$ok} {
      lappend wrong "$pad off its side"
    } elseif {$along < $previous + $pad_slack} {
      lappend wrong "$pad out of order"
    }
    set previous $along
  }
  if {[llength $wrong] == 0} {
    set text "in the planned order"
  } else {
    set text [join $wrong ", "]
  }
  verdict [expr {[llength $wrong] == 0}] pads "$side side, [llength $names] pads, $text"
}

# scan
# Every flop must be a scan flop, and every scan enable, of flops and clock gates
# alike, must trace back through buffers, hold delay cells and pairs of inverters to one
# net that the scan_en pad reaches.
proc root_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# Spare cells are found by their name pattern. Their flops hold their scan pins on their own
# tie cells, so they are left out here and counted with the chains.
set plain_flops 0
set scan_flops 0
set roots {}
set loose 0
foreach inst $cells {
  if {[string match $spare_pattern [$inst getName]]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    incr plain_flops
    continue
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      incr loose
    }
  }
  if {[$enable getNet] eq "NULL"} {
    incr loose
  } else {
    lassign [root_net [$enable getNet]] root inverted
    dict set roots "[$root getName][expr {$inverted ? " inverted" : ""}]" $root
  }
}
verdict [expr {$plain_flops == 0 && $scan_flops > 0}] scan \
  "$scan_flops scan flops, $plain_flops flops without scan"
verdict [expr {$loose == 0 && [dict size $roots] == 1}] scan \
  "scan enables on [dict size $roots] root nets ([join [dict keys $roots] {, }]),\
 $loose pins open"
set pad_root [lindex [root_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]] 0]
set reaches 0
if {[dict size $roots] == 1 && ![string match "* inverted" [lindex [dict keys $roots] 0]]} {
  set root [lindex [dict values $roots] 0]
  set reaches [expr {$root eq $pad_root}]
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" \
          && [lindex [root_net [$input getNet]] 0] eq $pad_root} {
        set reaches 1
      }
    }
  }
}
verdict $reaches scan "the scan enables reach the scan_en pad"

# scan chains
# Before stitching every SCD sits on its own flop's Q, and the chain checks wait for a
# stitched DEF. Links are traced forward through buffers, delay cells, inverter pairs and
# the scan input's AND with test_mode, as repair and hold fixing leave them.
# Spare flops stay off the chains and are counted apart.
set spare_flops {}
set scan_flop_list {}
foreach inst $cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $spare_pattern [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flop_list $inst
  }
}
set stitched 0
foreach flop $scan_flop_list {
  set scan_data [[$flop findITerm SCD] getNet]
  if {$scan_data ne "NULL" && [lindex [root_net $scan_data] 0] ne [[$flop findITerm Q] getNet]} {
    set stitched 1
    break
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_loads {net} {
  global test_mode_root
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list $inst $inverted]
      } elseif {[string match u_scan_mux_* [$inst getName]] && $pin eq "A1"} {
        lappend found [list $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [list [output_net $inst] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [list [output_net $inst] [expr {!$inverted}]]
      } elseif {[string match sg13g2_and2_* $master]} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[$other getNet] ne "NULL" && [lindex [root_net [$other getNet]] 0] eq $test_mode_root} {
          lappend pending [list [output_net $inst] $inverted]
        }
      }
    }
  }
  return $found
}

# A clock pin is traced back through pads, buffers, inverters, clock gates and the BIST
# clock mux to the clock ports. The output FIFO's read side sees clk_core and clk_mm behind
# the mux and is planned as clk_mm.
set clock_ports {clk_core clk_pix clk_mm}
proc clock_sources {net} {
  global clock_sources_of clock_ports
  set name [$net getName]
  if {[info exists clock_sources_of($name)]} {
    return $clock_sources_of($name)
  }
  set clock_sources_of($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[lsearch $clock_ports [$bterm getName]] >= 0} {
      lappend found [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master]} {
      continue
    }
    set flip [string match sg13g2_inv* $master]
    if {[string match sg13g2_IOPad* $master]} {
      set inputs [list [$inst findITerm pad]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs [lmap input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set input
      }]
    }
    foreach input $inputs {
      if {[$input getNet] eq "NULL"} {
        continue
      }
      foreach source [clock_sources [$input getNet]] {
        lappend found [list [lindex $source 0] [expr {[lindex $source 1] ^ $flip}]]
      }
    }
  }
  set clock_sources_of($name) [lsort -unique $found]
  return $clock_sources_of($name)
}

proc flop_clock {flop} {
  set sources [clock_sources [[$flop findITerm CLK] getNet]]
  set ports [lsort -unique [lmap source $sources {lindex $source 0}]]
  if {$ports eq {clk_core clk_mm}} {
    set ports clk_mm
  }
  if {[llength $ports] != 1} {
    return [list "?[join $ports +]" rise]
  }
  set edges [lsort -unique [lmap source $sources {
    if {[lindex $source 0] ne $ports} continue
    lindex $source 1
  }]]
  if {[llength $edges] != 1} {
    return [list $ports both]
  }
  return [list $ports [expr {[lindex $edges 0] ? "fall" : "rise"}]]
}

# A first stage takes its data straight from a pad, a tie cell or a flop of another clock.
proc first_stage {flop} {
  set domain [lindex [flop_clock $flop] 0]
  set data [lindex [root_net [[$flop findITerm D] getNet]] 0]
  if {$data eq "NULL" || [llength [$data getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(IOPad|tie)} $master]} {
      return 1
    }
    if {[string match sg13g2_sdf* $master] && [lindex [flop_clock [$iterm getInst]] 0] ne $domain} {
      return 1
    }
  }
  return [string match *.stage1* [$flop getName]]
}

set planned_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_pix clk_mm}
if {!$stitched} {
  puts "NOTE  chains         not stitched yet, chain checks left to the stitched DEF"
} else {
  set test_mode_root [lindex [root_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]] 0]
  set chain_of {}
  set chain_members {}
  set twice 0
  foreach index {0 1 2 3 4 5 6 7} {
    set problems {}
    set members {}
    set pad [$block findInst u_pad_pix_data_$index]
    set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
    set end ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "[llength $loads] scan loads after position [llength $members]"
        break
      }
      lassign [lindex $loads 0] inst inverted
      if {$inverted} {
        lappend problems "inverted link before position [llength $members]"
      }
      if {[string match u_scan_mux_* [$inst getName]]} {
        set end [$inst getName]
        break
      }
      if {[dict exists $chain_of [$inst getName]]} {
        lappend problems "[$inst getName] already on chain [dict get $chain_of [$inst getName]]"
        incr twice
        break
      }
      dict set chain_of [$inst getName] $index
      lappend members $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      lappend problems "open after position [llength $members]"
    }
    if {$end ne "u_scan_mux_$index"} {
      lappend problems "ends on '$end', not u_scan_mux_$index"
    } else {
      set mux [$block findInst $end]
      set select [lindex [root_net [[$mux findITerm S] getNet]] 0]
      set pad_out [[$block findInst u_pad_mm_data_$index] findITerm c2p]
      if {$select ne $test_mode_root} {
        lappend problems "$end not selected by test_mode"
      }
      if {[lindex [root_net [$pad_out getNet]] 0] ne [output_net $mux]} {
        lappend problems "$end does not drive mm_data\[$index\]"
      }
    }

    set planned [lindex $planned_chain_clocks $index]
    set edges {}
    set strays 0
    foreach flop $members {
      lassign [flop_clock $flop] domain edge
      if {$domain ne $planned} {
        incr strays
      }
      lappend edges $edge
    }
    if {$strays > 0} {
      lappend problems "$strays flops off $planned"
    }
    # Falling-edge flops stand at the tail, so their captured value reaches the scan
    # output in the capture cycle.
    set first_fall [lsearch $edges fall]
    if {($first_fall >= 0 && [lsearch [lrange $edges $first_fall end] rise] >= 0)
        || [lsearch $edges both] >= 0} {
      lappend problems "falling-edge flops ahead of rising ones"
    }
    set last_text ""
    if {[llength $members] > 0} {
      set last [lindex $members end]
      set last_text ", ends on [$last getName]"
      if {[first_stage $last]} {
        lappend problems "ends on a synchronizer's first stage"
      }
    }
    dict set chain_members $index $members
    dict lappend chain_lengths $planned [llength $members]
    if {[llength $problems] == 0} {
      set text "[llength $members] flops on $planned, pix_data\[$index\] to mm_data\[$index\]$last_text"
    } else {
      set text "[llength $members] flops traced: [join $problems {, }]"
    }
    verdict [expr {[llength $problems] == 0}] "chain $index" $text
  }

  set on_chains [dict size $chain_of]
  verdict [expr {$on_chains == [llength $scan_flop_list] && $twice == 0}] chains \
    "$on_chains of [llength $scan_flop_list] scan flops on the eight chains, $twice twice"
  set spares_on_chains 0
  set spares_open 0
  foreach flop $spare_flops {
    if {[dict exists $chain_of [$flop getName]]} {
      incr spares_on_chains
    }
    foreach pin {SCD SCE} {
      set net [[$flop findITerm $pin] getNet]
      if {$net eq "NULL" || ![string match $spare_pattern [$net getName]]} {
        incr spares_open
      }
    }
  }
  verdict [expr {$spares_on_chains == 0 && $spares_open == 0}] spares \
    "[llength $spare_flops] spare flops ($spare_pattern) off the chains: $spares_on_chains on a chain,\
    $spares_open scan pins not on their own tie net"
  set spreads {}
  set balanced 1
  dict for {domain lengths} $chain_lengths {
    set sorted [lsort -integer $lengths]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    if {$spread > 1} {
      set balanced 0
    }
    lappend spreads "$domain [lindex $sorted 0] to [lindex $sorted end]"
  }
  verdict $balanced balance "flops a chain: [join $spreads {, }], at most one apart"

  # The flush bench takes its lengths from the stitch's record, so it must match the DEF.
  if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    set recorded {}
    set channel [open $::env(CHECK_CHAINS)]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\d+) (\d+) (rise|fall) (.+)$} $line -> index position edge name]} {
        dict lappend recorded $index $name
      }
    }
    close $channel
    set differing {}
    dict for {index members} $chain_members {
      set names [lmap flop $members {$flop getName}]
      if {![dict exists $recorded $index] || [dict get $recorded $index] ne $names} {
        lappend differing $index
      }
    }
    verdict [expr {[llength $differing] == 0}] record \
      "[file tail $::env(CHECK_CHAINS)] [expr {[llength $differing] ? "differs on chains [join $differing {, }]" : "lists every chain in the traced order"}]"
  }
}

# rows, tracks and layers
set rows [llength [$block getRows]]
verdict [expr {$rows > 0}] rows "$rows rows of CoreSite"
set tech [ord::get_db_tech]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid eq "NULL"} {
    verdict 0 tracks "$layer_name has no tracks"
    continue
  }
  set pitch_x [expr {[lindex [$grid getGridPatternX 0] 2] / $dbu}]
  set pitch_y [expr {[lindex [$grid getGridPatternY 0] 2] / $dbu}]
  verdict [expr {abs($pitch_x - 0.48) < 1e-6 && abs($pitch_y - 0.42) < 1e-6}] tracks \
    "$layer_name pitch $pitch_x x $pitch_y um"
}
set layers [dict get $settings signal_layers]
verdict [expr {[lindex $layers 1] eq $signal_layer_max \
  && [lsearch {Metal1 Metal2} [lindex $layers 0]] >= 0}] layers \
  "signal routing [join $layers { to }], at most $signal_layer_max"

if {$failures == 0} {
  puts "check_floorplan: PASS"
} else {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
