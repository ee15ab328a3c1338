source [file join [file dirname [info script]] kit.tcl]

read_corners
read_db $::env(PNR_DIR)/spares.odb
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8. The
# skew bound keeps the tree builder from spending skew on data paths, which would
# spread the port registers beyond what the port budgets allow.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2

# small clocks
# The tree builder can leave a gated clock of a few registers on its gate's output. A
# buffer after the gate gives such a net a tree of its own.
set block [ord::get_db_block]
set leaf_buffers 0
foreach net [$block getNets] {
  set driver NULL
  set clock_loads 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {($pin eq "CLK" && [string match sg13g2_*df* [$master getName]]) ||
        ([$master isBlock] && [string match *_CLK $pin])} {
      incr clock_loads
    }
  }
  if {$driver eq "NULL" || $clock_loads == 0} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|tie)} $master]} {
    continue
  }
  if {$clock_loads > 10} {
    puts "clock net [$net getName] has $clock_loads clock pins on $master and no tree"
    continue
  }
  puts "clock net [$net getName]: $clock_loads clock pins on $master"
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name clock_leaf_buffer -net_name clock_leaf_net
  incr leaf_buffers
}
puts "clock leaf buffers: $leaf_buffers"

# SPI output launch
# The SPI output's budget counts from the registers' mean clock arrival, and the flop that
# launches spi_miso sits at its pad, at the far end of a leaf. It takes its clock from the
# input of its leaf buffer, one level up the tree, which makes its clock about a buffer
# earlier than the mean. Paths into the flop lose as much setup, which the SPI block has to
# spare, and gain as much hold.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set miso_net [[[$block findInst u_pad_spi_miso] findITerm c2p] getNet]
set miso_driver NULL
while {$miso_driver eq "NULL" && $miso_net ne "NULL"} {
  set driver [net_driver $miso_net]
  if {$driver eq "NULL"} {
    break
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set miso_driver $driver
  } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set miso_net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {$miso_driver eq "NULL"} {
  error "no flop drives the spi_miso pad through buffers"
}
set leaf_net [[$miso_driver findITerm CLK] getNet]
set trunk_net [[[net_driver $leaf_net] findITerm A] getNet]
[$miso_driver findITerm CLK] disconnect
[$miso_driver findITerm CLK] connect $trunk_net
puts "spi_miso launch flop [$miso_driver getName] moved from [$leaf_net getName] to [$trunk_net getName]"

# propagated clocks
# The port budgets follow the registers' clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# timing repair
# Setup keeps 0.4 ns in hand, because the placement estimate reads about 0.3 ns better
# than the extracted wires on the transform's adders. The kit's memories need a wider
# hold margin than the flops, so hold keeps 0.1 ns everywhere.
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.1

# test modes
# In shift the tester's input delays count from the clock pads, so the scan inputs,
# SPI and scan_en reach their flops before the clock does. Hold is repaired in shift
# and bist as well, while setup stays with func.
read_test_modes
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 5 -format full \
  -fields {slew capacitance fanout} > $::env(PNR_DIR)/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(PNR_DIR)/cts_hold.rpt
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

write_db $::env(PNR_DIR)/cts.odb
write_def $::env(PNR_DIR)/cts.def
