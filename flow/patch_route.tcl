# Routing of a metal-only patch in a scratch database
# The router moves wires that are already in the design to make way for new ones, even
# under FIXED or dont_touch. Here every net outside the patch becomes special wiring with
# its exact shapes, which the router never moves, and only the patch's nets are routed.
# flow/patch_splice.py then takes their wires into the patched DEF.

source [file join [file dirname [info script]] kit.tcl]

read_db $::env(PNR_DIR)/patched.odb
set block [ord::get_db_block]

set file [open $::env(PNR_DIR)/patch_nets.txt]
set patch_nets [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set patch_nets $name 1
}
close $file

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
    if {$wire ne "NULL"} {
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

# route
# The patch stays on Metal2 to Metal4 where it fits, below the straps on Metal5. The
# global router sees the held wires as blockages.
set top_layer $::env(PATCH_TOP_LAYER)
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
global_route -verbose -allow_congestion -congestion_report_file $::env(PNR_DIR)/patch_congestion.rpt
detailed_route -output_drc $::env(PNR_DIR)/patch_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer $top_layer -no_timing -verbose 1
set antenna_count [check_antennas -report_file $::env(PNR_DIR)/patch_antenna.rpt]
set drc_count [router_violations $::env(PNR_DIR)/patch_drc.rpt]
puts "patch routing: antenna violations $antenna_count, router violations $drc_count"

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
if {$drc_count > 0 || $antenna_count > 0} {
  error "the patch's routes leave $drc_count router and $antenna_count antenna violations"
}
