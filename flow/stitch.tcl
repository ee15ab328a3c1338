source [file join [file dirname [info script]] kit.tcl]

read_corners
read_db $::env(PNR_DIR)/place.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_chains.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [flop_domain $inst] domain inverted
    set domain_of([$inst getName]) $domain
    set falling([$inst getName]) $inverted
    lappend flops $inst
  }
}

# chain order
# Each domain's flops are cut into bands by height, one band a chain, and each band is
# walked in columns from west to east, up one column and down the next. Flops on the
# falling edge go last, right before the scan output. They capture half a cycle before
# the rising flops, and the strobe of the capture cycle sees their value on the pad
# before the next falling edge shifts the chain into them. At the head their value
# would be lost, because the flop after them captures instead of shifting. A falling
# flop behind rising ones needs no lockup latch.
proc location {flop} {
  lassign [$flop getLocation] x y
  return [list $x $y]
}

proc order_band {members column_width} {
  global falling
  set walk {}
  set x_min [lindex [lsort -integer [lmap flop $members {lindex [location $flop] 0}]] 0]
  foreach flop $members {
    lassign [location $flop] x y
    set column [expr {($x - $x_min) / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend walk [list $flop $column $key]
  }
  set walk [lsort -integer -index 2 $walk]
  set walk [lsort -integer -index 1 $walk]
  set rising {}
  set trailing {}
  foreach entry $walk {
    if {$falling([[lindex $entry 0] getName])} {
      lappend trailing [lindex $entry 0]
    } else {
      lappend rising [lindex $entry 0]
    }
  }
  return [list $rising $trailing]
}

# A second falling flop at the tail would take a shift cycle of its own, which the flush
# does not count.
proc move_end {rising trailing} {
  if {[llength $trailing] > 1} {
    error "[llength $trailing] falling-edge flops in one band"
  }
  if {[llength $trailing] == 1} {
    if {![ends_cleanly [lindex $trailing 0] 1]} {
      error "[[lindex $trailing 0] getName] cannot end its chain"
    }
    return [concat $rising $trailing]
  }
  for {set i [expr {[llength $rising] - 1}]} {$i >= 0} {incr i -1} {
    set flop [lindex $rising $i]
    if {[ends_cleanly $flop]} {
      return [concat [lreplace $rising $i $i] [list $flop]]
    }
  }
  error "no flop of the chain can end it"
}

set dbu [$block getDbUnitsPerMicron]
set column_width [expr {40 * $dbu}]
set chain_domains {clk_core clk_core clk_core clk_core clk_core clk_core clk_pix clk_mm}
set chains {}
foreach domain [lsort -unique $chain_domains] {
  set count [llength [lsearch -all $chain_domains $domain]]
  set members [lsort -integer -index 1 [lmap flop $flops {
    if {$domain_of([$flop getName]) ne $domain} continue
    list $flop [lindex [location $flop] 1]
  }]]
  set total [llength $members]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set band_flops [lmap entry [lrange $members $first $last] {lindex $entry 0}]
    lappend band_chains($domain) [move_end {*}[order_band $band_flops $column_width]]
  }
}
foreach domain $chain_domains {
  set band_chains($domain) [lassign $band_chains($domain) chain]
  lappend chains $chain
}

# stitching
# Each flop's SCD leaves its own Q for the Q of the flop before it. The first takes the
# pix_data pad's output, and the last drives the scan output into the test_mode mux in
# front of the mm_data pads.
# Each scan input passes an AND with test_mode before the first flop, so in the functional
# modes the case analysis of test_mode leaves no path from a pixel pad into another clock's
# scan flops.
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

set record [open $::env(PNR_DIR)/chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set pad [$block findInst u_pad_pix_data_$index]
  set gate [odb::dbInst_create $block $and_master u_scan_in_gate_$index]
  set first_location [[lindex $chain 0] getLocation]
  $gate setLocation [lindex $first_location 0] [lindex $first_location 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [[$pad findITerm p2c] getNet]
  [$gate findITerm B] connect $test_mode_net
  set previous [odb::dbNet_create $block scan_in_$index]
  [$gate findITerm X] connect $previous
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [q_net $flop]
  }
  set scan_output [[$block findInst u_scan_mux_$index] findITerm A1]
  set tie [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {$tie ne "NULL"} {
    remove_unloaded $tie
  }

  set domain [lindex $chain_domains $index]
  puts "chain $index: $domain, [llength $chain] flops, pix_data\[$index\] to mm_data\[$index\],\
    ends on [[lindex $chain end] getName]"
  puts $record "# chain $index $domain [llength $chain] pix_data\[$index\] mm_data\[$index\]"
  set position 0
  foreach flop $chain {
    set edge [expr {$falling([$flop getName]) ? "fall" : "rise"}]
    puts $record "$index $position $edge [$flop getName]"
    incr position
  }
}
close $record

global_connect

# repair of the new nets
# The scan inputs and outputs cross the die from their pads, so their wires get
# buffered here before the clock tree is built.
read_sdc [file join [file dirname $::env(SDC_FILE)] idc_func125.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(PNR_DIR)/stitch.odb
write_def $::env(PNR_DIR)/stitch.def
