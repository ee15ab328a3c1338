source [file join [file dirname [info script]] memories.tcl]

read_db $::env(PNR_DIR)/scan.odb

# supply nets
# The pads' rules come from the floorplan, the cells' and memories' are added here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# supply pins on the pads
# Each supply pad gets a pin of its net where the bond pad meets it, so that the grid
# is fed and checked from the pads alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set supply_pads {
  sg13g2_IOPadVdd {vdd VDD POWER}
  sg13g2_IOPadVss {vss VSS GROUND}
  sg13g2_IOPadIOVdd {iovdd IOVDD POWER}
  sg13g2_IOPadIOVss {iovss IOVSS GROUND}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  lassign [dict get $supply_pads $master] pin_name net_name type
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType $type
  }
  set nearest {}
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne "TopMetal2"} {
      continue
    }
    set distance [expr {min([$rect xMin] - [$die xMin], [$die xMax] - [$rect xMax],
      [$rect yMin] - [$die yMin], [$die yMax] - [$rect yMax])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $layer $rect]
    }
  }
  lassign $nearest distance layer rect
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
}

set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# The ring sits in the 45 um between core and pads and takes the core supply pads
# on both top metals. The top straps run over the memories too, which block only
# Metal1 to Metal4.
# The ring keeps 6 um from the core, clear of the 4 um halos of L1, L3 and OUT, which
# touch the core's edge, by more than the TopMetal1 spacing. Any nearer, pdngen cuts
# the inner ring beside them, and the pad straps there run on across the core to the
# far ring, displacing top straps and breaking TM2.bR.
# The TopMetal2 straps run across the core and start 19 um above its lower edge. Their
# top pair ends at the core's upper edge, and its VDD strap crosses that edge and runs
# beside the 10 um inner ring along the whole core: 19 um keeps it 5.24 um from the ring,
# more than the 5 um that TM2.bR asks beside a line wider than 5 um over a run of more
# than 50 um.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10 -spacings 5 \
  -core_offsets 6 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6 -pitch 60 -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6 -pitch 60 -offset 19 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# encoder band
# The band between the strip buffer pairs gets Metal5 straps under the top grid,
# where the power virus puts the hot spot. They run mid-row, clear of the rails' via
# stacks, every eight rows.
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [microns [[find_memory *u_sram_sb2*] getBBox]] x0 y0 x1 band_y0
lassign [microns [[find_memory *u_sram_sb0*] getBBox]] x0 band_y1 x1 y1
set band_pitch 30.24
set band_offset [expr {3.78 * ceil(($band_y0 + 4 - $core_y0) / 3.78) + 1.39}]
set band_straps [expr {int(($band_y1 - 4 - $core_y0 - $band_offset) / $band_pitch)}]
add_pdn_stripe -grid core -layer Metal5 -width 1 -pitch $band_pitch -offset $band_offset \
  -number_of_straps $band_straps
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memory grids
# The supply pins of a memory run upright on Metal4 in its own frame. Metal5 straps
# cross them on the memories that stand upright or mirrored. On the turned ones the
# pins lie along Metal5, so TopMetal1 straps cross them instead, with stacked vias.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} \
  -halo 4 -voltage_domains Core
add_pdn_stripe -grid memories -layer Metal5 -width 3 -pitch 20 -offset 5
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

define_pdn_grid -name turned_memories -macro -cells {RM_IHPSG13_.*} \
  -orient {R90 R270 MXR90 MYR90} -halo 4 -voltage_domains Core
add_pdn_stripe -grid turned_memories -layer TopMetal1 -width 3 -pitch 20 -offset 5
add_pdn_connect -grid turned_memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_memories -layers {TopMetal1 TopMetal2}

pdngen

# straps from the core supply pads
# pdngen joins the ring to the pads only where a ring layer runs towards them, so the
# north and south pads had no strap, and on the east and west it lays narrow straps of
# both nets over every pad. Each core supply pad now gets a strap of its own net from its
# pin nearest the core to its ring, across the whole pin, and the other straps across the
# pad go. A VDD pad has its supply on TopMetal2 inside its VSS rail, so its strap stays on
# TopMetal2. A VSS strap runs on the ring layer that crosses the VDD ring.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {5 * $dbu}]
set tech [ord::get_db_tech]

proc side_of {box} {
  global core
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box yMax] <= [$core yMin]} { return south }
  return north
}

# A rectangle as {depth0 depth1 span0 span1}, depth counted across the pad's edge
proc along {side x0 y0 x1 y1} {
  if {$side in {west east}} {
    return [list $x0 $x1 $y0 $y1]
  }
  return [list $y0 $y1 $x0 $x1]
}

proc across {side depth0 depth1 span0 span1} {
  if {$side in {west east}} {
    return [list $depth0 $span0 $depth1 $span1]
  }
  return [list $span0 $depth0 $span1 $depth1]
}

proc box_coords {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# TopVia2 arrays over the overlap of a strap and a shape below or above it, clear of the
# vias that pdngen put there already
proc via_arrays {swire side depth0 depth1 span0 span1} {
  global block tech dbu
  set cut [expr {round(0.9 * $dbu)}]
  set pitch [expr {round(1.96 * $dbu)}]
  set enclosure [expr {round(0.5 * $dbu)}]
  set spacing [expr {round(1.06 * $dbu)}]
  set region [across $side $depth0 $depth1 $span0 $span1]
  set taken {}
  foreach existing [[$swire getNet] getSWires] {
    foreach sbox [$existing getWires] {
      if {![$sbox isVia] || ![overlaps [box_coords $sbox] $region]} {
        continue
      }
      lassign [along $side {*}[box_coords $sbox]] - - taken0 taken1
      lappend taken [list [expr {$taken0 - $spacing - $enclosure}] [expr {$taken1 + $spacing + $enclosure}]]
    }
  }
  foreach interval [free_spans $span0 $span1 $taken] {
    lassign $interval free0 free1
    set along_count [expr {($free1 - $free0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set across_count [expr {($depth1 - $depth0 - 2 * $enclosure - $cut) / $pitch + 1}]
    if {$along_count < 1 || $across_count < 1} {
      continue
    }
    lassign [across $side $across_count 0 $along_count 0] columns rows
    set name "pad_strap_via_${columns}_${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      set params [odb::dbViaParams]
      $params setBottomLayer [$tech findLayer TopMetal1]
      $params setCutLayer [$tech findLayer TopVia2]
      $params setTopLayer [$tech findLayer TopMetal2]
      $params setXCutSize $cut
      $params setYCutSize $cut
      $params setXCutSpacing [expr {$pitch - $cut}]
      $params setYCutSpacing [expr {$pitch - $cut}]
      foreach setting {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
        $params $setting $enclosure
      }
      $params setNumCutCols $columns
      $params setNumCutRows $rows
      $via setViaParams $params
    }
    lassign [across $side $depth0 $depth1 $free0 $free1] x0 y0 x1 y1
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  }
}

set supply_pad_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $supply_pad_nets $master]} {
    lappend pads $inst [dict get $supply_pad_nets $master]
  }
}

# each pad's span and the straps that cross it
set plans {}
foreach {inst net_name} $pads {
  set side [side_of [$inst getBBox]]
  set pin_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
  set nearest {}
  foreach shape [[$inst findITerm [string tolower $net_name]] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne $pin_layer} {
      continue
    }
    lassign [along $side {*}[box_coords $rect]] depth0 depth1 span0 span1
    set distance [expr {min(abs($depth0 - [lindex [along $side {*}[box_coords $core]] 0]),
      abs($depth1 - [lindex [along $side {*}[box_coords $core]] 1]))}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $rect]
    }
  }
  set pin [lindex $nearest 1]
  lassign [along $side {*}[box_coords [$inst getBBox]]] - - pad_span0 pad_span1
  lassign [along $side {*}[box_coords $pin]] pin_depth0 pin_depth1 pin_span0 pin_span1
  set span0 [expr {max($pin_span0, $pad_span0 + $clearance)}]
  set span1 [expr {min($pin_span1, $pad_span1 - $clearance)}]
  lappend plans [list $inst $net_name $side $pin $span0 $span1]
}

set removed 0
foreach net_name {VDD VSS} {
  set old_straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set side [side_of $sbox]
      if {[overlaps [box_coords $sbox] [box_coords $core]]} {
        continue
      }
      lassign [along $side {*}[box_coords $sbox]] - - span0 span1
      foreach plan $plans {
        lassign $plan - - pad_side - pad_span0 pad_span1
        if {$pad_side eq $side && $span0 < $pad_span1 + $clearance && $span1 > $pad_span0 - $clearance} {
          lappend old_straps [list [[$sbox getTechLayer] getName] [box_coords $sbox]]
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
  set kept {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE"} {
        lappend kept [list [[$sbox getTechLayer] getName] [box_coords $sbox]]
      }
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via_box [box_coords $sbox]
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set via_layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      set orphan 0
      foreach strap $old_straps {
        lassign $strap strap_layer strap_box
        if {$strap_layer in $via_layers && [inside $via_box $strap_box]} {
          set orphan 1
          break
        }
      }
      foreach strap $kept {
        lassign $strap strap_layer strap_box
        if {$orphan && $strap_layer in $via_layers && [inside $via_box $strap_box]} {
          set orphan 0
        }
      }
      if {$orphan} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
puts "pad straps: $removed narrow straps across the supply pads removed"

proc free_spans {span0 span1 blocked} {
  set free [list [list $span0 $span1]]
  foreach block_span $blocked {
    lassign $block_span b0 b1
    set next {}
    foreach interval $free {
      lassign $interval f0 f1
      if {$b1 <= $f0 || $b0 >= $f1} {
        lappend next $interval
        continue
      }
      if {$b0 > $f0} { lappend next [list $f0 $b0] }
      if {$b1 < $f1} { lappend next [list $b1 $f1] }
    }
    set free $next
  }
  return $free
}

# pieces of at most 29 um with at least 5 um between them, as much metal as fits
proc split_span {span0 span1} {
  global dbu
  set widest [expr {round(29 * $dbu)}]
  set gap [expr {round(5 * $dbu)}]
  set narrowest [expr {round(3 * $dbu)}]
  set total [expr {$span1 - $span0}]
  if {$total < $narrowest} {
    return {}
  }
  set best_count 1
  set best_metal 0
  for {set count 1} {$count <= 10} {incr count} {
    set width [expr {min($widest, ($total - ($count - 1) * $gap) / $count)}]
    if {$width >= $narrowest && $count * $width > $best_metal} {
      set best_count $count
      set best_metal [expr {$count * $width}]
    }
  }
  set width [expr {min($widest, ($total - ($best_count - 1) * $gap) / $best_count)}]
  set step [expr {$best_count > 1 ? ($total - $width) / ($best_count - 1) : 0}]
  set spans {}
  for {set index 0} {$index < $best_count} {incr index} {
    set start [expr {$span0 + $index * $step}]
    lappend spans $start [expr {$start + $width}]
  }
  return $spans
}

proc shapes_on {net_name layer_name} {
  global block
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

foreach plan $plans {
  lassign $plan inst net_name side pin span0 span1
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set layer_name [expr {$net_name eq "VDD" || $side in {west east} ? "TopMetal2" : "TopMetal1"}]
  set layer [$tech findLayer $layer_name]
  set pin_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]

  set ring {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "RING" && [side_of $sbox] eq $side} {
        set ring $sbox
      }
    }
  }
  if {$ring eq ""} {
    error "no $net_name ring on the $side side for [$inst getName]"
  }
  set ring_layer [[$ring getTechLayer] getName]

  lassign [along $side {*}[box_coords $pin]] pin0 pin1
  lassign [along $side {*}[box_coords $ring]] ring0 ring1
  set depth0 [expr {min($pin0, $ring0)}]
  set depth1 [expr {max($pin1, $ring1)}]

  # The strap runs in parallel pieces from the pad to the ring. The kit wants a slit in
  # top metal wider than 30 um, so a piece is at most 29 um wide, and pieces keep the wide
  # lines' 5 um apart. Where core straps run out to the ring on the same layer, the pieces
  # keep as far from them, those of their own net too, which would leave a notch.
  set blocked {}
  set window [across $side [expr {$depth0 - $clearance}] [expr {$depth1 + $clearance}] \
    [expr {$span0 - $clearance}] [expr {$span1 + $clearance}]]
  foreach sbox [concat [shapes_on $other $layer_name] [shapes_on $net_name $layer_name]] {
    if {[$sbox getWireShapeType] ne "RING" && [overlaps [box_coords $sbox] $window]} {
      lassign [along $side {*}[box_coords $sbox]] - - other_span0 other_span1
      lappend blocked [list [expr {$other_span0 - $clearance}] [expr {$other_span1 + $clearance}]]
    }
  }
  set pieces {}
  foreach interval [free_spans $span0 $span1 $blocked] {
    lassign $interval free0 free1
    foreach {piece_span0 piece_span1} [split_span $free0 $free1] {
      lappend pieces [list $depth0 $depth1 $piece_span0 $piece_span1]
    }
  }

  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach piece $pieces {
    lassign $piece piece0 piece1 piece_span0 piece_span1
    if {$piece1 <= $piece0} {
      continue
    }
    set rect [across $side {*}$piece]
    odb::dbSBox_create $swire $layer {*}$rect STRIPE
    if {$ring_layer ne $layer_name} {
      lassign [along $side {*}[box_coords $ring]] r0 r1
      via_arrays $swire $side [expr {max($piece0, $r0)}] [expr {min($piece1, $r1)}] $piece_span0 $piece_span1
    }
    if {$pin_layer ne $layer_name && $piece0 < $pin1 && $piece1 > $pin0} {
      via_arrays $swire $side [expr {max($piece0, $pin0)}] [expr {min($piece1, $pin1)}] $piece_span0 $piece_span1
    }
  }
  set metal 0
  foreach piece $pieces {
    lassign $piece - - piece_span0 piece_span1
    incr metal [expr {$piece_span1 - $piece_span0}]
  }
  puts [format "pad strap %-20s %s %-5s %-9s %d pieces, %.1f um of metal over a %.1f um pin" [$inst getName] \
    $net_name $side $layer_name [llength $pieces] [expr {$metal / double($dbu)}] \
    [expr {($span1 - $span0) / double($dbu)}]]
}

foreach net {VDD VSS IOVDD IOVSS} {
  file delete $::env(PNR_DIR)/pdn_$net.rpt
  check_power_grid -net $net -error_file $::env(PNR_DIR)/pdn_$net.rpt
}

write_db $::env(PNR_DIR)/pdn.odb
write_def $::env(PNR_DIR)/pdn.def
