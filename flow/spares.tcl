source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] memories.tcl]
source [file join [file dirname [info script]] spare_names.tcl]

read_db $::env(PNR_DIR)/stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]

# spare cell clusters
# Each cluster carries what a metal-only fix usually needs. Every input sits on a tie-low
# cell, so the flop is held in reset and every output is a constant. The kit's fanout
# limit of 8 sets the number of tie cells a cluster.
set cluster_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  buf sg13g2_buf_8
  flop sg13g2_sdfrbpq_1
}
set tie_fanout 7

# sites
# The regular grid keeps a cluster within 180 um of any cell, and points that fall on a
# memory or its halo are dropped. The blocks where late changes are likeliest get two
# more clusters each, at the median of their named cells.
set pitch 250.0
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

proc on_rows {x y} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] + 20 * $dbu && $x <= [$box xMax] - 20 * $dbu &&
        $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set sites {}
for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    if {[on_rows $x $y]} {
      lappend sites [list grid $x $y]
    }
  }
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

foreach region {u_framer u_packer u_regs u_mm_if} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match u_core.$region.* [$inst getName]]} {
      lassign [microns [$inst getBBox]] x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2}]
      lappend ys [expr {($y0 + $y1) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "no cell of u_core.$region in the layout"
  }
  set x [median $xs]
  set y [median $ys]
  foreach offset {-15 15} {
    lappend sites [list $region [expr {$x + $offset}] $y]
  }
}

# clusters
# A cluster's cells start on its site and the legalizer spreads them into the rows
# nearby.
set dbu [$block getDbUnitsPerMicron]
set tie [$db findMaster sg13g2_tielo]
set record [open $::env(PNR_DIR)/spares.txt w]
puts $record "# cluster region x_um y_um cells"
set cluster 0
foreach site $sites {
  lassign $site region x y
  set prefix [format $spare_cluster $cluster]
  set ties {}
  set tie_net NULL
  set loads $tie_fanout
  set cells 0
  foreach {kind master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr cells
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$loads == $tie_fanout} {
        set index [llength $ties]
        set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie$index]
        $tie_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie_inst setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${prefix}_low$index]
        [$tie_inst findITerm L_LO] connect $tie_net
        lappend ties $tie_inst
        set loads 0
        incr cells
      }
      $iterm connect $tie_net
      incr loads
    }
  }
  puts $record "$prefix $region [format %.1f $x] [format %.1f $y] $cells"
  incr cluster
}
close $record
global_connect

# Repair must leave the spares alone. A flop under dont_touch stops the tree builder, so
# the flops stay free, and with no clock and no load they give repair nothing to do.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $spare_pattern $name] && ![string match $spare_flop_pattern $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match $spare_pattern [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# legalize
detailed_placement
check_placement -verbose

set spare_count 0
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]} {
    incr spare_count
  }
}
puts "spares: $cluster clusters, $spare_count cells"

write_db $::env(PNR_DIR)/spares.odb
write_def $::env(PNR_DIR)/spares.def
