# Routing of a metal-only patch in a scratch database
# The router moves wires that are already in the design to make way for new ones, even
# under FIXED or dont_touch. Here every net outside the patch becomes special wiring with
# its exact shapes, which the router never moves, and only the patch's nets are routed.
# flow/patch_splice.py then takes their wires into the patched DEF.

source [file join [file dirname [info script]] kit.tcl]

read_db $::env(PNR_DIR)/patched.odb
set block [ord::get_db_block]

# Each patch net is routed anew, or keeps its wire and is extended to its new pins.
set file [open $::env(PNR_DIR)/patch_nets.txt]
set patch_nets [dict create]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(\S+) (reroute|extend)$} $line -> name route]} {
    error "patch_nets.txt: unread line: $line"
  }
  dict set patch_nets $name $route
}
close $file

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

# other nets as special wiring
# A via keeps its cut and enclosures when its origin is found from the shape's box and the
# via's own box.
set held {}
set converted 0
set shape_count 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $patch_nets [$net getName]]} {
    if {[dict get $patch_nets [$net getName]] eq "extend"} {
      set kept([$net getName]) [wire_shapes $net]
    } elseif {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  lappend held $special
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] STRIPE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] STRIPE
    }
    incr shape_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr converted
}
puts "patch routing: $converted nets held as special wiring ($shape_count shapes), [dict size $patch_nets] nets to route"

# Metal5 stays as it was
# The detailed router routes anew any net with wire above its top layer, so its top
# layer is Metal5, where extended nets have old wire. Blockages on Metal5 keep new wire
# off it, over the whole die but for a hole around each old piece of an extended net.
set die [$block getDieArea]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set holes {}
foreach name [array names kept] {
  foreach entry $kept($name) {
    lassign $entry layer x0 y0 x1 y1
    if {$layer eq "Metal5" || [string match Via4* $layer]} {
      lappend holes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
}
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
foreach hole $holes {
  lassign $hole x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set blockages 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    set open 0
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
        set open 1
      }
    }
    if {!$open} {
      odb::dbObstruction_create $block $metal5 $x0 $y0 $x1 $y1
      incr blockages
    }
  }
}
puts "patch routing: Metal5 blocked in $blockages rectangles, [llength $holes] holes around old wire"

# route
# The patch stays on Metal2 to Metal4 where it fits, below the straps on Metal5. The
# global router sees the held wires as blockages.
# The detailed router routes anew any net with wire above its top layer, so it may use
# Metal5, where extended nets have old wire, and the guides keep the new wire lower.
set top_layer $::env(PATCH_TOP_LAYER)
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
global_route -verbose -allow_congestion -congestion_report_file $::env(PNR_DIR)/patch_congestion.rpt
detailed_route -output_drc $::env(PNR_DIR)/patch_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -no_timing -verbose 1
set antenna_count [check_antennas -report_file $::env(PNR_DIR)/patch_antenna.rpt]
# The held wires on Metal5 meet the blockages, which exist only here, so only the
# markers that name a patch net count.
set drc_count 0
set report [open $::env(PNR_DIR)/patch_drc.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {[dict exists $patch_nets $name] || [dict exists $patch_nets [string map {[ \\[ ] \\]} $name]]} {
        incr drc_count
        break
      }
    }
  }
}
close $report
puts "patch routing: antenna violations $antenna_count, router violations $drc_count"

# An extended net must still hold every shape of its old wire.
set moved 0
# A wire piece counts as kept when the new pieces on its layer cover its area, since the
# router splits a piece where a branch joins it.
proc covered {piece pieces} {
  lassign $piece layer x0 y0 x1 y1
  if {[lsearch -exact $pieces $piece] >= 0} {
    return 1
  }
  if {![string match Metal* $layer]} {
    return 0
  }
  set area 0
  foreach other $pieces {
    lassign $other other_layer u0 v0 u1 v1
    if {$other_layer ne $layer} {
      continue
    }
    set dx [expr {min($x1, $u1) - max($x0, $u0)}]
    set dy [expr {min($y1, $v1) - max($y0, $v0)}]
    if {$dx > 0 && $dy > 0} {
      incr area [expr {$dx * $dy}]
    }
  }
  return [expr {$area >= ($x1 - $x0) * ($y1 - $y0)}]
}

foreach name [array names kept] {
  set now [wire_shapes [$block findNet $name]]
  set lost 0
  foreach old $kept($name) {
    if {![covered $old $now]} {
      incr lost
    }
  }
  puts "patch routing: $name extended, [llength $kept($name)] old shapes, $lost of them gone"
  if {$lost > 0} {
    incr moved
  }
}

# wire of each patch net, by layer
foreach name [lsort [dict keys $patch_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "patch net $name has no wire"
  }
  set length [dict create]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      dict incr length $layer [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  set text {}
  dict for {layer dbu} $length {
    lappend text "$layer [format %.1f [expr {$dbu / 1000.0}]]"
  }
  puts [format "  %-34s %s" $name [join $text {, }]]
}

# The held wires go before the DEF is written: only the patch's nets are taken from it,
# and a held via's small rectangle cannot be written as a special wire.
foreach special $held {
  odb::dbSWire_destroy $special
}
write_def $::env(PNR_DIR)/scratch.def
if {$drc_count > 0 || $antenna_count > 0 || $moved > 0} {
  error "the patch's routes leave $drc_count router and $antenna_count antenna violations, and $moved extended nets lost old wire"
}
