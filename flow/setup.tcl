source [file join [file dirname [info script]] kit.tcl]

foreach file $lef_files {
  read_lef $file
}
read_corners

read_verilog $::env(NETLIST)
link_design idc_chip
read_sdc $::env(SDC_FILE)
report_design_area

write_db $::env(PNR_DIR)/setup.odb
write_def $::env(PNR_DIR)/setup.def
