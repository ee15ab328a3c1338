source [file join [file dirname [info script]] kit.tcl]

# one corner's libraries
set liberty(typ) [list \
  [view lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell] \
  [view lib sg13g2_io_typ_1p2V_3p3V_25C.lib sg13g2_io]]
foreach memory $memories {
  lappend liberty(typ) [view lib ${memory}_typ_1p20V_25C.lib sg13g2_sram]
}
foreach file $liberty($::env(HANDOFF_ROLE)) {
  read_liberty $file
}

read_db $::env(PNR_DIR)/final.odb
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# timing model
write_timing_model -library_name idc_chip_$::env(HANDOFF_CORNER) -cell_name idc_chip $::env(HANDOFF_LIBERTY)
