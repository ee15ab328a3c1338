source [file join [file dirname [info script]] kit.tcl]

read_corners
read_db $::env(PNR_DIR)/final.odb
set views $::env(HANDOFF_DIR)

# abstract and netlist
write_abstract_lef $views/idc_chip.lef
write_verilog $views/idc_chip.v

# parasitics
extract_wires
write_spef $::env(HANDOFF_WORK)/idc_chip.spef

# mode constraints
# The SPI budget is taken from the mean clock arrival on the extracted tree, and write_sdc
# puts it down as a plain delay against a reference pin.
read_spef $::env(HANDOFF_WORK)/idc_chip.spef
set ::clock_tree_built 1
set sdc_dir [file dirname $::env(SDC_FILE)]
foreach mode {func func125 shift bist} {
  read_sdc -mode $mode $sdc_dir/idc_$mode.sdc
  write_sdc -mode $mode $::env(HANDOFF_WORK)/idc_$mode.sdc
}
