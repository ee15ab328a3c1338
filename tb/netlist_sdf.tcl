# Parasitics and SDF of the routed chip at one corner
source flow/kit.tcl

set corner $::env(CORNER)
foreach file $liberty($corner) {
  read_liberty $file
}
read_db $::env(PNR_DIR)/final.odb

# extraction
extract_wires
write_spef $::env(OUT_DIR)/nominal.spef

# corner capacitance, as sign-off scales it
write_corner_spef $::env(OUT_DIR)/nominal.spef $corner $::env(OUT_DIR)/$corner.spef
file delete $::env(OUT_DIR)/nominal.spef
read_spef $::env(OUT_DIR)/$corner.spef

# constraints on the built tree
# With clock_tree_built set, the clocks are propagated, so the tree's cells and the registers'
# clock pins get their real slews in the SDF instead of an ideal clock's. The SPI budget then
# counts from the registers' mean clock arrival, which needs the wires read first.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Arcs of set, reset and constants get values too, because the simulator uses them.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(OUT_DIR)/$corner.sdf

# slack of the same wires, for the record
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(OUT_DIR)/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(OUT_DIR)/hold.rpt
