source [file join [file dirname [info script]] memories.tcl]

read_db $::env(PNR_DIR)/scan.odb

# supply nets
# The pads' rules come from the floorplan, the cells' and memories' are added here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# supply pins on the pads
# Each supply pad gets a pin of its net where the bond pad meets it, so that the grid
# is fed and checked from the pads alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set supply_pads {
  sg13g2_IOPadVdd {vdd VDD POWER}
  sg13g2_IOPadVss {vss VSS GROUND}
  sg13g2_IOPadIOVdd {iovdd IOVDD POWER}
  sg13g2_IOPadIOVss {iovss IOVSS GROUND}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  lassign [dict get $supply_pads $master] pin_name net_name type
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType $type
  }
  set nearest {}
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne "TopMetal2"} {
      continue
    }
    set distance [expr {min([$rect xMin] - [$die xMin], [$die xMax] - [$rect xMax],
      [$rect yMin] - [$die yMin], [$die yMax] - [$rect yMax])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $layer $rect]
    }
  }
  lassign $nearest distance layer rect
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
}

set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# The ring sits in the 45 um between core and pads and takes the core supply pads
# on both top metals. The top straps run over the memories too, which block only
# Metal1 to Metal4.
# The ring keeps 6 um from the core, clear of the 4 um halos of L1, L3 and OUT, which
# touch the core's edge, by more than the TopMetal1 spacing. Any nearer, pdngen cuts
# the inner ring beside them, and the pad straps there run on across the core to the
# far ring, displacing top straps and breaking TM2.bR.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10 -spacings 5 \
  -core_offsets 6 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6 -pitch 60 -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6 -pitch 60 -offset 20 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# encoder band
# The band between the strip buffer pairs gets Metal5 straps under the top grid,
# where the power virus puts the hot spot. They run mid-row, clear of the rails' via
# stacks, every eight rows.
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [microns [[find_memory *u_sram_sb2*] getBBox]] x0 y0 x1 band_y0
lassign [microns [[find_memory *u_sram_sb0*] getBBox]] x0 band_y1 x1 y1
set band_pitch 30.24
set band_offset [expr {3.78 * ceil(($band_y0 + 4 - $core_y0) / 3.78) + 1.39}]
set band_straps [expr {int(($band_y1 - 4 - $core_y0 - $band_offset) / $band_pitch)}]
add_pdn_stripe -grid core -layer Metal5 -width 1 -pitch $band_pitch -offset $band_offset \
  -number_of_straps $band_straps
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memory grids
# The supply pins of a memory run upright on Metal4 in its own frame. Metal5 straps
# cross them on the memories that stand upright or mirrored. On the turned ones the
# pins lie along Metal5, so TopMetal1 straps cross them instead, with stacked vias.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} \
  -halo 4 -voltage_domains Core
add_pdn_stripe -grid memories -layer Metal5 -width 3 -pitch 20 -offset 5
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

define_pdn_grid -name turned_memories -macro -cells {RM_IHPSG13_.*} \
  -orient {R90 R270 MXR90 MYR90} -halo 4 -voltage_domains Core
add_pdn_stripe -grid turned_memories -layer TopMetal1 -width 3 -pitch 20 -offset 5
add_pdn_connect -grid turned_memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_memories -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net -error_file $::env(PNR_DIR)/pdn_$net.rpt
}

write_db $::env(PNR_DIR)/pdn.odb
write_def $::env(PNR_DIR)/pdn.def
