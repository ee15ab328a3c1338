source [file join [file dirname [info script]] kit.tcl]

read_corners
read_db $::env(PNR_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# filler cells
# Plain fill in what the decap left. Decap placed here, after the route, broke M1.b
# beside its neighbours, so it goes in before the detailed route instead.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v

# timing
# Sign-off extracts the routed wires itself, so the routes' estimate serves here.
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 5 -format full \
  -fields {slew capacitance fanout} > $::env(PNR_DIR)/final_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(PNR_DIR)/final_hold.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts "scene $scene"
  report_checks -scenes $scene -path_delay min_max -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency
report_design_area
