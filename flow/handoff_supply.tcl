source [file join [file dirname [info script]] kit.tcl]

foreach file $lef_files {
  read_lef $file
}
read_def $::env(PNR_DIR)/final.def
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/idc_chip_pg.v
