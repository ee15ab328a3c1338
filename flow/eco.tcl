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
# This stage's extraction reads hold at most 0.026 ns above sign-off at any endpoint
# within 0.3 ns of failing (at SB0's data inputs), so the margin is 0.126 ns.
set eco_hold_margin 0.126
repair_hold $eco_hold_margin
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
