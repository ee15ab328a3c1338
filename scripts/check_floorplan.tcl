# Floorplan and scan checks on a placed DEF and the settings of its run

source [file join [file dirname [info script]] .. flow kit.tcl]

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
verdict [expr {abs($die_width - 2400) <= 100 && abs($die_height - 2400) <= 100
  && abs($core_width - 1830) <= 100 && abs($core_height - 1830) <= 100}] outline \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, planned about 2400 and 1830" \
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
# alike, must trace back through buffers and pairs of inverters to one net that the
# scan_en pad reaches.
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
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

set plain_flops 0
set scan_flops 0
set roots {}
set loose 0
foreach inst $cells {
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
