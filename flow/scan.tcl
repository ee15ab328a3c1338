read_db $::env(PNR_DIR)/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
# The flops take the enable that the clock gates see, so that a gating of scan_en
# by test_mode in the RTL holds for them too. Without clock gates it is the pad's.
set scan_enable NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  if {$scan_enable ne "NULL" && [$pin getNet] ne $scan_enable} {
    error "clock gates on two scan enables: [$scan_enable getName], [[$pin getNet] getName]"
  }
  set scan_enable [$pin getNet]
}
if {$scan_enable eq "NULL"} {
  set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
}
if {$scan_enable eq "NULL"} {
  error "no scan enable net"
}

# flop swap
# Each flop sg13g2_dfX becomes its twin sg13g2_sdfX, made anew because the master
# cannot be swapped in place when the pin lists differ. SCD takes the flop's own Q
# until the chains are stitched after placement, so that shift holds the state and
# no tie net with a thousand loads reaches repair. Clock gates keep their own SCE.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match sg13g2_df* $name]} {
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  set instance_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {[dict exists $nets Q]} {
    [$flop findITerm SCD] connect [dict get $nets Q]
  } else {
    [$flop findITerm SCD] connect [dict get $nets Q_N]
  }
  incr swapped
}
puts "scan: $swapped flops swapped, enable on [$scan_enable getName]"

write_db $::env(PNR_DIR)/scan.odb
write_def $::env(PNR_DIR)/scan.def
