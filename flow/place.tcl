source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] memories.tcl]

read_corners
read_db $::env(PNR_DIR)/pdn.odb
# Placement times one mode, the fast grade, whose core period of 8.0 ns sets setup.
read_sdc [file join [file dirname $::env(SDC_FILE)] idc_func125.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

# Pads must never serve as buffers, and the kit's hold and low-power gates stay out.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
# Metal1 is left to the cells' pins and rails.
set signal_layers {Metal2 Metal5}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set record [open $::env(PNR_DIR)/place.settings w]
puts $record "signal_layers $signal_layers"
close $record

# global placement
global_placement -timing_driven -routability_driven -density 0.6 -random_seed 1

# repair and legalize
# Repair and detailed placement ignore soft blockages, so the channel blockages turn
# hard once global placement has kept the channels free.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    set region [microns [$blockage getBBox]]
    odb::dbBlockage_destroy $blockage
    create_blockage -region $region
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing
# Setup is read at the slow corner, hold at both. Clocks are still ideal.
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full \
  -fields {slew capacitance fanout} > $::env(PNR_DIR)/place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(PNR_DIR)/place_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# congestion
# Metal2 and Metal3 keep room for pin access, as the router will need it later.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(PNR_DIR)/place_congestion.rpt

write_db $::env(PNR_DIR)/place.odb
write_def $::env(PNR_DIR)/place.def
