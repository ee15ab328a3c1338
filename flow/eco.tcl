source [file join [file dirname [info script]] kit.tcl]

read_corners
read_db $::env(PNR_DIR)/route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
read_test_modes

# extracted wires
# The routes' estimate reads hold up to 0.1 ns better than the extracted wires at the
# memories' pins, where the clock arrives through long leaf wires. Hold is repaired
# once more on the extraction, with the kit's rules and the corners' capacitance that
# sign-off uses too.
extract_corner_wires $::env(PNR_DIR)
puts "extracted before the repair: setup [sta::format_time [sta::worst_slack_cmd max] 3],\
  hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_checks -path_delay min -group_path_count 5 > $::env(PNR_DIR)/eco_hold_before.rpt

# Cells that the repairs move or resize get their nets routed again.
set block [ord::get_db_block]
proc placement {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [placement $inst]
}

# setup repair
# The tree builder balances gated branches against free ones coarsely, and paths that
# cross between them read up to 0.2 ns worse on the extraction than on the global
# routes, so setup is repaired once more here, by sizing alone, with the margin of
# the earlier stages.
global_route -start_incremental
repair_timing -setup -setup_margin 0.4 -sequence size

# hold repair
# This stage's extraction reads hold at most 0.030 ns above sign-off at any endpoint
# within 0.3 ns of failing (at SB3's BIST address inputs, on release 2.2's layout), so
# the margin is 0.130 ns.
set eco_hold_margin 0.130
repair_hold $eco_hold_margin

# hold cells beyond the need
# Hold repair pads in whole delay cells, and the tester's inputs in shift, 1 ns after the
# clock edge at the pad, take up to three at each SPI input's first synchronizer stage,
# where they cost setup at the fast grade as much. A delay cell alone on the way to an end
# with under 1 ns of setup at the slow corner is taken out again where hold at that end
# keeps the margin in every scene without it, or else becomes a shorter delay cell of the
# kit where that keeps the margin.
set trim_setup 1.0
set setup_scenes {slow func125_slow bist_slow}
set trimmed_nets {}
set restored_nets {}
set decap_master [[ord::get_db] findMaster sg13g2_decap_4]
set decap_count 0

proc end_slack {pin delay scenes} {
  set worst 1e3
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc hold_at {pin} {
  return [end_slack $pin min [lmap scene [sta::scenes] {$scene name}]]
}

foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set end [get_pins $load_name]
  if {[end_slack $end max $setup_scenes] >= $trim_setup} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
  set hold [hold_at [get_pins $load_name]]
  if {$hold >= $eco_hold_margin} {
    lappend trimmed_nets $input
    puts "hold cell $name taken out before $load_name: hold [format %.3f $hold] ns without it"
    # Decap takes the cell's sites, as the route stage filled each tile to its reserve.
    lassign $location x y
    while {$x + [$decap_master getWidth] <= [lindex $location 0] + [$master getWidth]} {
      set decap [odb::dbInst_create $block $decap_master decap_trim_$decap_count]
      $decap setOrient $orient
      $decap setLocation $x $y
      $decap setPlacementStatus PLACED
      incr decap_count
      incr x [$decap_master getWidth]
    }
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $load disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $load connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend restored_nets $output
  foreach shorter {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    if {[$master getName] eq $shorter} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $shorter]
    set hold [hold_at [get_pins $load_name]]
    if {$hold >= $eco_hold_margin} {
      puts "hold cell $name made $shorter before $load_name: hold [format %.3f $hold] ns"
      set master NULL
      break
    }
  }
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
puts "hold cells taken out: [llength $trimmed_nets], decap cells in their place: $decap_count"
detailed_placement
check_placement -verbose

# Nets of new cells and of cells that the legalizer moved lose their wires and are
# routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && $placed($name) eq [placement $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [concat $trimmed_nets $restored_nets] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/eco_congestion.rpt

# detailed route
detailed_route -output_drc $::env(PNR_DIR)/eco_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1
set antenna_count [check_antennas -report_file $::env(PNR_DIR)/eco_antenna.rpt]
set drc_count [router_violations $::env(PNR_DIR)/eco_drc.rpt]
puts "antenna violations: $antenna_count"
puts "router violations: $drc_count"
if {$drc_count > 0 || $antenna_count > 0} {
  error "the ECO route left $drc_count router and $antenna_count antenna violations"
}

# timing
extract_corner_wires $::env(PNR_DIR)
puts "extracted after the repair: setup [sta::format_time [sta::worst_slack_cmd max] 3],\
  hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_checks -path_delay min -group_path_count 5 > $::env(PNR_DIR)/eco_hold.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format slack_only
}
report_design_area

write_db $::env(PNR_DIR)/eco.odb
write_def $::env(PNR_DIR)/eco.def
