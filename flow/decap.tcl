# Decap placed tile by tile from the switching power of the virus window

source [file join [file dirname [info script]] decap_settings.tcl]

set block [ord::get_db_block]

# switching power of each instance
# The table holds the virus window on the netlist after the clock tree. Cells that this
# stage added (repair buffers, antenna diodes) are not in it and count for nothing.
set power_file $::env(PNR_DIR)/cts_power.tsv
set table [open $power_file]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$power_file is not a power table by instance"
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching
  set power($name) [expr {$internal + $switching}]
}
close $table

# rows and tiles
set row_height 0
set core_x 1e12
set core_y 1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x [expr {min($core_x, [$box xMin])}]
  set core_y [expr {min($core_y, [$box yMin])}]
  set row_height [[$row getSite] getHeight]
}
set units [$block getDefUnits]
set tile [expr {round($decap_tile * $units)}]

proc tile_of {x y} {
  global core_x core_y tile
  return "[expr {int(floor(($x - $core_x) / double($tile)))}],[expr {int(floor(($y - $core_y) / double($tile)))}]"
}

set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_info($row_index) [list [$box xMin] [$box yMin] [$row getSiteCount] $site_width [$row getOrient]]
  set level [expr {([$box yMin] - $core_y) / $row_height}]
  lappend rows_at($level) $row_index
  set taken($row_index) {}
  incr row_index
}

# taken sites
# Cells, memories and pads take their sites with any halo, and so do the placement
# blockages of the channels.
proc take {x0 y0 x1 y1} {
  global core_y row_height rows_at row_info taken
  set first [expr {int(floor(($y0 - $core_y) / double($row_height)))}]
  set last [expr {int(ceil(($y1 - $core_y) / double($row_height))) - 1}]
  for {set level $first} {$level <= $last} {incr level} {
    if {![info exists rows_at($level)]} {
      continue
    }
    foreach index $rows_at($level) {
      lassign $row_info($index) row_x row_y count site_width
      set start [expr {max(0, int(floor(($x0 - $row_x) / double($site_width))))}]
      set end [expr {min($count, int(ceil(($x1 - $row_x) / double($site_width))))}]
      if {$start < $end} {
        lappend taken($index) [list $start $end]
      }
    }
  }
}

set tile_power [dict create]
set found 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  take $x0 $y0 $x1 $y1

  set name [string map {\\ {}} [$inst getName]]
  if {![info exists power($name)]} {
    continue
  }
  incr found
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set watts $power($name)
  set key [tile_of $x $y]
  lassign {0.0 0.0 0.0} sum sum_x sum_y
  if {[dict exists $tile_power $key]} {
    lassign [dict get $tile_power $key] sum sum_x sum_y
  }
  dict set tile_power $key [list [expr {$sum + $watts}] [expr {$sum_x + $watts * $x}] [expr {$sum_y + $watts * $y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A table of other instances would leave most tiles without power.
set listed [array size power]
if {$found < 0.99 * $listed} {
  error "only $found of the $listed instances of $power_file are in the database"
}
puts "decap: $found of $listed instances of the power table found"

# free slots by tile
# Each gap of a row is cut where a site's centre crosses into the next tile, and filled
# with decap_8 from its left end, with a decap_4 where four or more sites remain.
set free [dict create]
set slots [dict create]
for {set index 0} {$index < $row_index} {incr index} {
  lassign $row_info($index) row_x row_y count site_width orient
  set centre_y [expr {$row_y + $row_height / 2.0}]
  set gaps {}
  set next 0
  foreach span [lsort -integer -index 0 $taken($index)] {
    lassign $span start end
    if {$start > $next} {
      lappend gaps [list $next $start]
    }
    set next [expr {max($next, $end)}]
  }
  if {$next < $count} {
    lappend gaps [list $next $count]
  }
  foreach gap $gaps {
    lassign $gap start end
    while {$start < $end} {
      set key [tile_of [expr {$row_x + ($start + 0.5) * $site_width}] $centre_y]
      set column [lindex [split $key ,] 0]
      set boundary [expr {int(ceil(($core_x + ($column + 1) * $tile - $row_x) / double($site_width) - 0.5))}]
      set stop [expr {min($end, $boundary)}]
      dict incr free $key [expr {$stop - $start}]
      for {set site $start} {$site + 4 <= $stop} {incr site 7} {
        set width [expr {min(7, $stop - $site)}]
        if {$width < 7} {
          set width 4
        }
        dict lappend slots $key [list $index $site $width]
      }
      set start $stop
    }
  }
}

# placement
# Every tile is filled but for its reserve, so the hot tiles get at least ten times what
# they switch where they have the room, and the quiet ones keep the decap that release
# 1.1 spread by the drop map. Slots are taken nearest the tile's centre of power first
# (its middle when it draws nothing). The capacitance of each cell between the rails is
# at the typical corner (make decap-capacitance).
# The last hold repair moves and resizes cells after this stage, and a tile can end a
# few sites freer than it leaves here (one more in a 2.1 build, which then had a free
# run beyond its reserve). Filling to four sites under the reserve keeps a decap_4 of
# room from opening up there.
set decap_reserve_slack 4
set core_period [get_property [get_clocks clk_core] period]
set pf_per_watt [expr {1e12 / ($decap_supply * $decap_supply * 1e9 / $core_period)}]
set decap_8 [[ord::get_db] findMaster sg13g2_decap_8]
set decap_4 [[ord::get_db] findMaster sg13g2_decap_4]
set capacitance(7) 0.0355
set capacitance(4) 0.0179
set count 0
set active 0
set at_target 0
set short 0
set total_placed 0.0
set total_target 0.0
set report [open $::env(PNR_DIR)/decap_tiles.tsv w]
puts $report "tile\tx_um\ty_um\tpower_mw\tswitched_pf\ttarget_pf\tplaced_pf\tfree_sites\treserve_sites"
foreach key [lsort -dictionary -unique [concat [dict keys $free] [dict keys $tile_power]]] {
  lassign [split $key ,] column level
  set tile_x [expr {$core_x + $column * $tile}]
  set tile_y [expr {$core_y + $level * $tile}]
  lassign {0.0 0.0 0.0} watts sum_x sum_y
  if {[dict exists $tile_power $key]} {
    lassign [dict get $tile_power $key] watts sum_x sum_y
  }
  set centre_x [expr {$tile_x + $tile / 2.0}]
  set centre_y [expr {$tile_y + $tile / 2.0}]
  if {$watts > 0} {
    set centre_x [expr {$sum_x / $watts}]
    set centre_y [expr {$sum_y / $watts}]
  }
  set free_sites 0
  if {[dict exists $free $key]} {
    set free_sites [dict get $free $key]
  }
  set target [expr {$decap_ratio * $watts * $pf_per_watt}]
  set room [expr {$free_sites - $decap_reserve_sites + $decap_reserve_slack}]

  set ranked {}
  if {[dict exists $slots $key]} {
    foreach slot [dict get $slots $key] {
      lassign $slot index site width
      lassign $row_info($index) row_x row_y row_count site_width
      set distance [expr {hypot($row_x + ($site + $width / 2.0) * $site_width - $centre_x,
        $row_y + $row_height / 2.0 - $centre_y)}]
      lappend ranked [list $distance $index $site $width]
    }
  }
  set placed 0.0
  set used 0
  foreach slot [lsort -real -index 0 $ranked] {
    if {$used + 4 > $room} {
      break
    }
    lassign $slot distance index site width
    if {$width == 7 && $used + 7 > $room} {
      set width 4
    }
    lassign $row_info($index) row_x row_y row_count site_width orient
    set inst [odb::dbInst_create $block [expr {$width == 7 ? $decap_8 : $decap_4}] DECAP_$count]
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
    $inst setPlacementStatus PLACED
    incr count
    incr used $width
    set placed [expr {$placed + $capacitance($width)}]
  }

  if {$watts > 0} {
    incr active
    if {$placed >= $target} {
      incr at_target
    } else {
      incr short
    }
  }
  set total_placed [expr {$total_placed + $placed}]
  set total_target [expr {$total_target + $target}]
  puts $report [format "%s\t%.2f\t%.2f\t%.4f\t%.4f\t%.3f\t%.3f\t%d\t%d" $key \
    [expr {double($tile_x) / $units}] [expr {double($tile_y) / $units}] [expr {$watts * 1e3}] \
    [expr {$watts * $pf_per_watt}] $target $placed [expr {$free_sites - $used}] $decap_reserve_sites]
}
close $report
puts [format "decap: %d cells, %.1f pF for a target of %.1f pF, %d of %d tiles with power at target, %d limited by room" \
  $count $total_placed $total_target $at_target $active $short]

global_connect
check_placement -verbose
