source [file join [file dirname [info script]] memories.tcl]

read_db $::env(PNR_DIR)/setup.odb
set block [ord::get_db_block]

# die and core
# The core is sized for 52% utilization by the routed cells and memories. The die adds
# the pad ring on every side: 60 um left for the seal ring, the 180 um pads and 45 um
# between the pads and the core for the core ring.
set core_size 1731
set pad_offset 60
set pad_depth 180
set ring_clearance 45
set margin [expr {$pad_offset + $pad_depth + $ring_clearance}]
set die_size [expr {$core_size + 2 * $margin}]

# The core's corner sits on the site width in x and the row height in y, counted
# from the die's origin, so tracks laid from the origin stay on the cells' pins.
set core_x [expr {0.48 * round($margin / 0.48)}]
set core_y [expr {3.78 * round($margin / 3.78)}]
set core_width [expr {0.48 * round($core_size / 0.48)}]
set core_height [expr {3.78 * round($core_size / 3.78)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y \
    [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_ioSite -offset $pad_offset

proc pad_names {side entries} {
  set names {}
  array set count {}
  foreach entry $entries {
    if {[lsearch {vdd vss iovdd iovss} $entry] >= 0} {
      if {![info exists count($entry)]} { set count($entry) 0 }
      lappend names u_pad_${entry}_${side}_$count($entry)
      incr count($entry)
    } else {
      lappend names u_pad_$entry
    }
  }
  return $names
}

set pads(west) [pad_names west {
  pix_data_0 pix_data_1 pix_data_2 pix_data_3 pix_data_4 pix_data_5 vss
  pix_data_6 pix_data_7 pix_data_8 pix_data_9 pix_data_10 pix_data_11 vdd
  pix_lval pix_fval
}]
set pads(north) [pad_names north {
  clk_pix test_mode scan_en iovdd rst_n vdd spi_cs_n spi_sck
  spi_mosi spi_miso vss iovss clk_core iovdd irq clk_mm
}]
set pads(east) [pad_names east {
  mm_data_9 vdd mm_data_10 vss mm_data_11 iovdd mm_data_12 iovss
  mm_data_13 vdd mm_data_14 vss mm_data_15 mm_sync mm_valid mm_ready
}]
set pads(south) [pad_names south {
  mm_data_0 vss mm_data_1 vdd mm_data_2 iovss mm_data_3 iovdd
  mm_data_4 vss mm_data_5 vdd mm_data_6 iovss mm_data_7 mm_data_8
}]

# Sixteen pads share each side evenly, each centered in its slot on the 1 um I/O site.
set pad_width 80
set row_start [expr {$pad_offset + $pad_depth}]
set pad_slot [expr {($die_size - 2 * $row_start) / 16.0}]
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set slot 0
  foreach name $pads($side) {
    if {[$block findInst $name] eq "NULL"} {
      error "pad $name of the $side side is not in the netlist"
    }
    set location [expr {round($row_start + ($slot + 0.5) * $pad_slot - $pad_width / 2)}]
    place_pad -row $row -location $location $name
    incr slot
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# The pads' supply pins go on the chip's nets before the abutment is traced, or
# it makes ring nets of its own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment
place_io_terminals u_pad_*/pad
remove_io_rows

# The terminals land on the bond pad's TopMetal2, above the signal layers. The pad's
# pin has the same rectangle on Metal5, so each signal terminal moves there.
set metal5 [[[$block getDb] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne "TopMetal2"} {
      error "terminal [$bterm getName] is not one TopMetal2 rectangle on its pad"
    }
    set box [lindex $boxes 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $metal5 {*}$rect
    $moved setPlacementStatus FIRM
  }
}

# memories
# Each memory is found by its path and turned so that its signal pins, all on one
# edge of the master, face the logic that uses them.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

proc turn_memory {pattern side} {
  set inst [find_memory $pattern]
  foreach orient {R0 MX MY R180 R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation 0 0
    if {[pin_side $inst] eq $side} {
      return $inst
    }
  }
  error "no orientation puts the pins of [$inst getName] on the $side edge"
}

proc width {inst} {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  return [expr {$x1 - $x0}]
}

proc height {inst} {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  return [expr {$y1 - $y0}]
}

# Positions are from the core's lower left corner, snapped to the site and row grid.
proc place_memory {inst x y} {
  global core_x core_y
  set x [expr {$core_x + 0.48 * round($x / 0.48)}]
  set y [expr {$core_y + 3.78 * round($y / 3.78)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [$inst getOrient] -exact
  $inst setPlacementStatus FIRM
}

set sb0 [turn_memory *u_sram_sb0* south]
set sb1 [turn_memory *u_sram_sb1* south]
set sb2 [turn_memory *u_sram_sb2* north]
set sb3 [turn_memory *u_sram_sb3* north]
set sig [turn_memory *u_sram_sig* south]
set l1 [turn_memory *u_sram_l1* east]
set l2 [turn_memory *u_sram_l2* west]
set l3 [turn_memory *u_sram_l3* east]
set out [turn_memory *u_sram_out* west]

# The gap between the north pair lets the SPI pads reach the registers.
set pair_gap 100
set pair_left [expr {($core_width - [width $sb0] - [width $sb1] - $pair_gap) / 2}]
set pair_right [expr {$pair_left + [width $sb0] + $pair_gap}]
set north_y [expr {$core_height - [height $sb0]}]
place_memory $sb0 $pair_left $north_y
place_memory $sb1 $pair_right $north_y
place_memory $sb2 $pair_left 0
place_memory $sb3 $pair_right 0

# The band between the pairs holds the encoder and packer.
set band_bottom [height $sb2]
set band_top $north_y
set band_middle [expr {($band_bottom + $band_top) / 2}]

# The transform sits between the two west columns, beside the pixel pads. L1 and L3
# share what the column leaves of the band equally among their three channels, because
# at this core height the column has under 30 um to spare over three 40 um channels.
set transform_width 210
set west_channel [expr {($band_top - $band_bottom - [height $l1] - [height $l3]) / 3}]
set l1_y [expr {$band_bottom + $west_channel}]
place_memory $l1 0 $l1_y
place_memory $l3 0 [expr {$l1_y + [height $l1] + $west_channel}]
set l2_x [expr {[width $l1] + $transform_width}]
place_memory $l2 $l2_x [expr {$band_middle - [height $l2] / 2}]

# OUT stands 160 um above the south pair, so that SB3's pins under it keep room for
# their capture flops.
set out_x [expr {$core_width - [width $out]}]
place_memory $out $out_x [expr {$band_bottom + 160}]

# SIG sits above the encoder, centered between L2 and OUT.
set sig_x [expr {($l2_x + [width $l2] + $out_x - [width $sig]) / 2}]
place_memory $sig $sig_x [expr {$band_middle + 185}]

# halos and channels
# Rows are cut a halo's width around every memory, so no cell can stand there.
# Channels up to 150 um wide get a soft blockage from mouth to mouth, so that global
# placement keeps them free for the wires that have to pass.
set halo 20
set channel_min 40
set channel_max 150
cut_rows -halo_width_x $halo -halo_width_y $halo

set memories [list $sb0 $sb1 $sb2 $sb3 $sig $l1 $l2 $l3 $out]
set core_box [microns [$block getCoreArea]]
for {set i 0} {$i < [llength $memories]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    lassign [microns [[lindex $memories $i] getBBox]] ax0 ay0 ax1 ay1
    lassign [microns [[lindex $memories $j] getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set span_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set span_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$span_y > 0 && $gap_x >= 0} {
      set gap $gap_x
      set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0) - $halo}] \
        [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1) + $halo}]]
    } elseif {$span_x > 0 && $gap_y >= 0} {
      set gap $gap_y
      set region [list [expr {max($ax0, $bx0) - $halo}] [expr {min($ay1, $by1)}] \
        [expr {min($ax1, $bx1) + $halo}] [expr {max($ay0, $by0)}]]
    } else {
      continue
    }
    set names "[[lindex $memories $i] getName] and [[lindex $memories $j] getName]"
    if {$gap < $channel_min} {
      error "channel of $gap um between $names"
    }
    if {$gap <= $channel_max} {
      lassign $core_box cx0 cy0 cx1 cy1
      lassign $region rx0 ry0 rx1 ry1
      set region [list [expr {max($rx0, $cx0)}] [expr {max($ry0, $cy0)}] \
        [expr {min($rx1, $cx1)}] [expr {min($ry1, $cy1)}]]
      create_blockage -region $region -soft
      puts "channel of [format %.1f $gap] um between $names"
    }
  }
}

# memory report
foreach inst $memories {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  puts [format "%-50s %-6s %8.2f %8.2f  pins %s" \
    [$inst getName] [$inst getOrient] $x0 $y0 [pin_side $inst]]
}

set record [open $::env(PNR_DIR)/floorplan.settings w]
puts $record "halo $halo"
puts $record "channels $channel_min $channel_max"
close $record

write_db $::env(PNR_DIR)/floorplan.odb
write_def $::env(PNR_DIR)/floorplan.def
