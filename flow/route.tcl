source [file join [file dirname [info script]] kit.tcl]

read_corners
read_db $::env(PNR_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_test_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# global route
# Signals and clocks stay on Metal2 to Metal5, and Metal1 is left to the cells' pins
# and rails. Metal2 and Metal3 keep room for pin access, which halves the time of the
# detailed route. Overflow stops the stage here.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt

# setup at global route
# A database that misses setup by far is not worth a detailed route.
estimate_parasitics -global_routing
set setup_limit -0.3
set setup_slack [sta::worst_slack_cmd max]
puts "setup at global route: [sta::format_time $setup_slack 3]"
if {$setup_slack < $setup_limit} {
  report_checks -path_delay max -group_path_count 5 -format full \
    > $::env(PNR_DIR)/route_paths.rpt
  error "setup misses by [sta::format_time $setup_slack 3] at global route"
}

# timing repair
# As after the clock tree, hold is repaired in every mode with one margin. The
# global-route estimate reads the typical endpoint 0.003 ns above extraction, which reads
# 0.001 ns above sign-off (make hold-difference on release 2.2's layout).
set route_hold_margin 0.104
global_route -start_incremental
repair_timing -setup -setup_margin 0.4
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp
check_antennas -report_file $::env(PNR_DIR)/route_antenna_global.rpt

# decoupling
# Decap goes in before the detailed route, which then keeps its Metal1 clear of the
# decap's own. Placed after it, decap broke M1.b beside its neighbours. It comes after
# the repairs, so it takes the room that they leave.
source [file join [file dirname [info script]] decap.tcl]

# detailed route
detailed_route -output_drc $::env(PNR_DIR)/route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1
set antenna_count [check_antennas -report_file $::env(PNR_DIR)/route_antenna.rpt]
set drc_count [router_violations $::env(PNR_DIR)/route_drc.rpt]
puts "antenna violations: $antenna_count"
puts "router violations: $drc_count"

# timing
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 5 -format full \
  -fields {slew capacitance fanout} > $::env(PNR_DIR)/route_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(PNR_DIR)/route_hold.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format slack_only
}
report_design_area

write_db $::env(PNR_DIR)/route.odb
write_def $::env(PNR_DIR)/route.def
