# Release 1.2: STATUS[2] TRUNCATED and IRQ_EN[2], wired in metal from the spares of release 1.1.
# The script reads 1.1's final database, reconnects spare cells by query, prints every net
# that it joins with its loads before and after, and writes the patched netlist without
# the new wires, which flow/patch_route.tcl then routes.

source [file join [file dirname [info script]] kit.tcl]

read_db $::env(BASE_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit's Liberty gives every cell a fanout limit of 8.
set max_fanout 8

# lookups
proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base database"
  }
  return $inst
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base database"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend pins [$bterm getName]
    }
  }
  return $pins
}

# Metal5 carries the grid's straps and stays as in 1.1 where it can.
proc on_metal5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$layer eq "Metal5"} {
      return 1
    }
  }
  return 0
}

# A net that the change reads is found from its driver, and the driver's kind and inputs
# are checked so that a different base netlist stops the script instead of joining the
# wrong signal.
proc checked_net {name master inputs} {
  set net [net_named $name]
  set iterm [driver $net]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ne $master} {
    error "$name is not driven by $master"
  }
  set inst [$iterm getInst]
  foreach {pin input} $inputs {
    set found [string map {\\ {}} [[[$inst findITerm $pin] getNet] getName]]
    if {$found ne $input} {
      error "$name: [$inst getName]/$pin reads $found, not $input"
    }
  }
  return $net
}

# registers that the change reads or joins
set status_flop [inst_named {u_core.u_regs.status[0]$_DFF_PN0_}]
set irq_enable_flop [inst_named {u_core.u_regs.irq_en[0]$_DFFE_PN0P_}]
set irq_flop [inst_named {u_core.u_regs.irq$_DFF_PN0_}]
set transmit_flop [inst_named {u_core.u_spi.tx[2]$_DFFE_PN0P_}]
set write_data [pin_net [inst_named {u_core.u_spi.reg_wdata[2]$_DFFE_PN0P_}] Q]
set segment_event [pin_net [inst_named {u_core.u_framer.ev_segment$_DFF_PN0_}] Q]
set header_truncated [pin_net [inst_named {u_core.u_bpe.header_truncated$_DFFE_PN0P_}] Q]
set irq_before [pin_net $irq_flop D]
if {[[[[driver $irq_before] getInst] getMaster] getName] ne "sg13g2_nand3_1"} {
  error "the irq flop's input is not a NAND3 of its terms"
}
set transmit_before [pin_net $transmit_flop D]

# decoded register accesses of the base netlist
set address {u_core.u_spi.reg_addr}
set select_status [checked_net _13688_ sg13g2_nor3_1 [list A ${address}\[1\] B ${address}\[0\] C _13686_]]
set select_irq_enable [checked_net _13690_ sg13g2_nor2_1 {A _13686_ B _13689_}]
set address_bit0_low [checked_net _13689_ sg13g2_nand2b_1 [list A_N ${address}\[1\] B ${address}\[0\]]]
set write_status [checked_net _13900_ sg13g2_and2_1 {A _13688_ B net5266}]
set write_irq_enable [checked_net _13820_ sg13g2_inv_1 {A _13819_}]
set load_transmit_low [checked_net _13683_ sg13g2_inv_1 {A u_core.u_spi.load_tx}]
checked_net _13819_ sg13g2_nand2_1 {A _13690_ B net5266}
checked_net net5266 sg13g2_buf_1 {A u_core.u_spi.reg_wr}
checked_net _13686_ sg13g2_nand3b_1 [list A_N ${address}\[3\] B _11819_ C ${address}\[2\]]
checked_net _11819_ sg13g2_nor3_1 [list A ${address}\[4\] B ${address}\[5\] C ${address}\[6\]]
puts "irq flop's D: [$irq_before getName]; transmit bit 2's D: [$transmit_before getName]"

# spare clusters
# A cluster is named by the prefix of its cells, spare_NN_KIND.
proc cluster_cell {cluster kind} {
  return [inst_named ${cluster}_$kind]
}

set regs_x {}
set regs_y {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_regs.* [$inst getName]]} {
    lassign [center $inst] x y
    lappend regs_x $x
    lappend regs_y $y
  }
}
set regs_center [list [lindex [lsort -real $regs_x] [expr {[llength $regs_x] / 2}]] \
  [lindex [lsort -real $regs_y] [expr {[llength $regs_y] / 2}]]]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_flop$} [$inst getName] -> cluster]} {
    lappend clusters [list $cluster [center $inst] [distance [center $inst] $regs_center]]
  }
}
set clusters [lsort -real -index 2 $clusters]
puts "register file's median: [format {%.1f %.1f} {*}$regs_center] um"
puts "nearest clusters: [lrange $clusters 0 3]"

# clock leaves
# A leaf takes a new flop only if it has room under the fanout limit and holds a scan
# pair, a flop whose scan input is the Q of another flop of the same leaf, between
# which the new flop joins the chain.
proc flop_sinks {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

proc scan_pairs {net name_pattern} {
  set flops [flop_sinks $net]
  set outputs {}
  foreach flop $flops {
    dict set outputs [[pin_net $flop Q] getName] $flop
  }
  set pairs {}
  foreach flop $flops {
    set scan_net [pin_net $flop SCD]
    if {[dict exists $outputs [$scan_net getName]]} {
      set first [dict get $outputs [$scan_net getName]]
      if {[string match $name_pattern [$first getName]] && [string match $name_pattern [$flop getName]]} {
        lappend pairs [list $first $flop]
      }
    }
  }
  return $pairs
}

# leaf nets of a clock: the nets that drive only flops, below one root
proc leaf_nets {suffix} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*$suffix [$net getName]]} {
      continue
    }
    set flops [flop_sinks $net]
    if {[llength $flops] > 0 && [llength $flops] == [llength [loads $net]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_suffix {flop} {
  set name [[pin_net $flop CLK] getName]
  if {![regexp {^clknet_leaf_\d+(__\d+_)$} $name -> suffix]} {
    error "[$flop getName] is not clocked from a leaf net: $name"
  }
  return $suffix
}

# The leaf, pair and cluster for a new flop: of the leaves with room and a pair, the one
# whose driver lies nearest a cluster within reach of the register file, and one
# without wire on Metal5 before one with
proc choose_leaf {suffix name_pattern reach clusters} {
  set best {}
  foreach net [leaf_nets $suffix] {
    if {[llength [loads $net]] >= $::max_fanout} {
      continue
    }
    set pairs [scan_pairs $net $name_pattern]
    if {[llength $pairs] == 0} {
      continue
    }
    set leaf_at [center [[driver $net] getInst]]
    set penalty [expr {[on_metal5 $net] ? 1e6 : 0}]
    foreach cluster $clusters {
      lassign $cluster name at from_regs
      if {$from_regs > $reach} {
        continue
      }
      set gap [expr {[distance $leaf_at $at] + $penalty}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net $name $pairs]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of clock $suffix with room and a scan pair within $reach um"
  }
  return $best
}

# The irq enable bit goes on a leaf of the settings registers' gated clock, between two
# settings registers, at a cluster beside the register file.
set settings_suffix [clock_suffix $irq_enable_flop]
lassign [choose_leaf $settings_suffix {u_core.u_regs.*} 60 $clusters] gap enable_leaf enable_cluster enable_pairs
puts "IRQ_EN\[2\]: cluster $enable_cluster, leaf [$enable_leaf getName] ([llength [loads $enable_leaf]] loads, driver [format %.1f $gap] um away)"

# The status bit needs an ungated clk_core leaf. Every clk_core leaf within 150 um of the
# register file has its 8 sinks, so the bit goes to the cluster nearest a leaf with room
# that lies within 250 um, and its set and irq terms go with it.
set core_suffix [clock_suffix $status_flop]
set others [lsearch -all -inline -not -index 0 $clusters $enable_cluster]
lassign [choose_leaf $core_suffix * 250 $others] gap status_leaf status_cluster status_pairs
puts "STATUS\[2\]: cluster $status_cluster, leaf [$status_leaf getName] ([llength [loads $status_leaf]] loads, driver [format %.1f $gap] um away)"

# The read terms go to the register file's other cluster.
set read_cluster [lindex [lsearch -all -inline -not -index 0 [lrange $clusters 0 1] $enable_cluster] 0 0]
puts "read terms: cluster $read_cluster"

# scan pairs nearest the new flops
# The first flop's output loses the second's scan input, so its wire is routed again,
# and a pair whose wire reaches Metal5 is taken only if there is no other.
proc nearest_pair {pairs at} {
  set best {}
  foreach pair $pairs {
    set gap [distance [center [lindex $pair 1]] $at]
    if {[on_metal5 [pin_net [lindex $pair 0] Q]]} {
      set gap [expr {$gap + 1e6}]
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $pair]
    }
  }
  return [lindex $best 1]
}

set status_bit [cluster_cell $status_cluster flop]
set enable_bit [cluster_cell $enable_cluster flop]
lassign [nearest_pair $status_pairs [center $status_bit]] status_before status_after
lassign [nearest_pair $enable_pairs [center $enable_bit]] enable_before enable_after
puts "STATUS\[2\] joins the chain between [$status_before getName] and [$status_after getName]"
puts "IRQ_EN\[2\] joins the chain between [$enable_before getName] and [$enable_after getName]"

# reset and scan enable
# Each new flop takes the register file's reset from the net of that reset's buffer tree
# with room nearest to it. It takes the scan enable of the flop that follows it on the
# chain, or else the nearest net with room that feeds the scan enable of other flops,
# since the scan enable's tree holds inverters.
proc buffer_tree {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [pin_net $inst X]
      lappend nets $output
      lappend queue $output
    }
  }
  return $nets
}

proc tree_root {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
}

proc nearest_with_room {nets at} {
  set best {}
  foreach net $nets {
    if {[llength [loads $net]] >= $::max_fanout} {
      continue
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set gap [distance [center [$iterm getInst]] $at]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "no net with room among [llength $nets]"
  }
  return [lindex $best 1]
}

set reset_root [tree_root [pin_net $status_flop RESET_B]]
set reset_nets [buffer_tree $reset_root]
set scan_enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    lappend scan_enable_nets [pin_net $inst SCE]
  }
}
set scan_enable_nets [lsort -unique $scan_enable_nets]
puts "reset tree: [$reset_root getName], [llength $reset_nets] nets; scan enable: [llength $scan_enable_nets] nets"

foreach {bit next} [list $status_bit $status_after $enable_bit $enable_after] {
  set name [$bit getName]
  set reset($name) [nearest_with_room $reset_nets [center $bit]]
  set scan_enable($name) [pin_net $next SCE]
  if {[llength [loads $scan_enable($name)]] >= $max_fanout} {
    set scan_enable($name) [nearest_with_room $scan_enable_nets [center $bit]]
  }
}

# the edit
# Every pin that the change moves is listed with its old and new net, and every net that
# it joins or leaves is printed with its loads before and after.
set joined {}
set changes {}

proc take {net} {
  global joined before
  set name [$net getName]
  if {![dict exists $joined $name]} {
    dict set joined $name $net
    set before($name) [loads $net]
  }
}

proc wire_pin {inst pin net} {
  global changes
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    take $old
    # a spare's tie net stays under dont_touch for the spares that are left on it
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  take $net
  $iterm connect $net
  lappend changes [format "%-34s %-36s -> %s" [$inst getName]/$pin \
    [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# wires over the spares
# A spare's output was never wired, so other nets may cross its pin on Metal2 and leave
# it no access. The shapes on Metal1, Via1 and Metal2 around the register file's
# clusters are gathered once, and a cell of a kind with two in the cluster is taken
# where its output is clear.
set near {}
foreach cluster [lsort -unique [list $status_cluster $enable_cluster $read_cluster]] {
  lassign [center [cluster_cell $cluster flop]] x y
  lappend near [list [expr {round(($x - 40) * $dbu)}] [expr {round(($y - 40) * $dbu)}] \
    [expr {round(($x + 40) * $dbu)}] [expr {round(($y + 40) * $dbu)}]]
}
set nearby_shapes {}
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
    if {$layer ni {Metal1 Metal2}} {
      continue
    }
    foreach box $near {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        lappend nearby_shapes [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
  }
}

# A net blocks a pin when its Metal2 runs along most of the pin's height within the
# pin's width, as seen where the router found no access in a first try. Tie nets of the
# spares are routed again anyway and do not count.
proc blockers {iterm} {
  set box [$iterm getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set spans [dict create]
  foreach entry $::nearby_shapes {
    lassign $entry net x0 y0 x1 y1
    if {$net eq [$iterm getNet] || [string match spare_* [$net getName]]} {
      continue
    }
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    dict lappend spans $net [list [expr {max($y0, [$box yMin])}] [expr {min($y1, [$box yMax])}]]
  }
  set nets {}
  dict for {net intervals} $spans {
    set covered 0
    set reach [$box yMin]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        incr covered [expr {$high - $low}]
        set reach $high
      }
    }
    if {$covered > 0.7 * $height} {
      lappend nets $net
    }
  }
  return $nets
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# A signal net over a used output is routed again with the patch. A clock net is left as
# it is, and the script stops instead.
set used {}
set cleared {}
proc use {cluster kind} {
  global used cleared
  set candidates [lsort [lmap inst [$::block getInsts] {
    if {[regexp "^${cluster}_${kind}\\d*\$" [$inst getName]] && [lsearch $used $inst] < 0} {set inst} else continue
  }]]
  if {[llength $candidates] == 0} {
    error "no free $kind in $cluster"
  }
  set best {}
  foreach inst $candidates {
    set nets [blockers [output_pin $inst]]
    if {$best eq "" || [llength $nets] < [llength [lindex $best 1]]} {
      set best [list $inst $nets]
    }
  }
  lassign $best inst nets
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
      error "clock net [$net getName] covers [$inst getName]'s output"
    }
    puts "[$net getName] crosses [$inst getName]'s output and is routed again"
    dict set cleared [$net getName] $net
  }
  lappend used $inst
  $inst setDoNotTouch 0
  return $inst
}

# the two bits
use $status_cluster flop
use $enable_cluster flop
set status_q [new_net u_core.u_regs.status_truncated]
set enable_q [new_net u_core.u_regs.irq_en_truncated]
wire_pin $status_bit Q $status_q
wire_pin $enable_bit Q $enable_q
wire_pin $status_bit CLK $status_leaf
wire_pin $enable_bit CLK $enable_leaf
foreach bit [list $status_bit $enable_bit] {
  wire_pin $bit RESET_B $reset([$bit getName])
  wire_pin $bit SCE $scan_enable([$bit getName])
}

# scan chains
wire_pin $status_bit SCD [pin_net $status_before Q]
wire_pin $status_after SCD $status_q
wire_pin $enable_bit SCD [pin_net $enable_before Q]
wire_pin $enable_after SCD $enable_q

# STATUS[2] = set | (STATUS[2] & ~clear), with set = ev_segment & header_truncated and
# clear = a write to STATUS with bit 2
set set_and [use $status_cluster and2]
set set_net [new_net eco_truncated_set]
wire_pin $set_and A $segment_event
wire_pin $set_and B $header_truncated
wire_pin $set_and X $set_net

set clear_nand [use $status_cluster nand2]
set keep_net [new_net eco_truncated_keep]
wire_pin $clear_nand A $write_status
wire_pin $clear_nand B $write_data
wire_pin $clear_nand Y $keep_net

set next_aoi [use $status_cluster aoi21]
set next_low [new_net eco_truncated_next_n]
wire_pin $next_aoi A1 $status_q
wire_pin $next_aoi A2 $keep_net
wire_pin $next_aoi B1 $set_net
wire_pin $next_aoi Y $next_low

set next_inv [use $status_cluster inv]
set next_net [new_net eco_truncated_next]
wire_pin $next_inv A $next_low
wire_pin $next_inv Y $next_net
wire_pin $status_bit D $next_net

# IRQ_EN[2] takes bit 2 of a write to IRQ_EN, and holds otherwise
set enable_mux [use $enable_cluster mux2]
set enable_next [new_net eco_irq_en_truncated_next]
wire_pin $enable_mux A0 $enable_q
wire_pin $enable_mux A1 $write_data
wire_pin $enable_mux S $write_irq_enable
wire_pin $enable_mux X $enable_next
wire_pin $enable_bit D $enable_next

# irq = old terms | (STATUS[2] & IRQ_EN[2])
# The irq flop's input is a NAND3 of the inverted terms, whose wire runs far on Metal5.
# The new term goes into its C input instead, C' = C & ~(STATUS[2] & IRQ_EN[2]), so
# that wire stays as it is.
set irq_nand [[driver $irq_before] getInst]
set irq_term [pin_net $irq_nand C]
set irq_pair [use $enable_cluster nand2]
set irq_pair_low [new_net eco_irq_truncated_n]
wire_pin $irq_pair A $status_q
wire_pin $irq_pair B $enable_q
wire_pin $irq_pair Y $irq_pair_low

set irq_and [use $enable_cluster and2]
set irq_term_new [new_net eco_irq_term]
wire_pin $irq_and A $irq_term
wire_pin $irq_and B $irq_pair_low
wire_pin $irq_and X $irq_term_new
wire_pin $irq_nand C $irq_term_new

# The SPI read of bit 2: tx[2] loads STATUS[2] at address 4 and IRQ_EN[2] at address 5.
# The base read mux gives 0 in bit 2 at both addresses, so the new term is ORed in:
# D = old | (load_tx & (address is 4 or 5) & (address bit 0 ? IRQ_EN[2] : STATUS[2])).
# Within those two addresses _13689_ is the inverse of address bit 0.
set read_mux [use $read_cluster mux2]
set read_bit [new_net eco_read_bit2]
wire_pin $read_mux A0 $enable_q
wire_pin $read_mux A1 $status_q
wire_pin $read_mux S $address_bit0_low
wire_pin $read_mux X $read_bit

set read_or [use $read_cluster or2]
set read_select [new_net eco_read_select]
wire_pin $read_or A $select_status
wire_pin $read_or B $select_irq_enable
wire_pin $read_or X $read_select

set read_nand [use $read_cluster nand2]
set read_low [new_net eco_read_bit2_n]
wire_pin $read_nand A $read_select
wire_pin $read_nand B $read_bit
wire_pin $read_nand Y $read_low

set transmit_inv [use $read_cluster inv]
set transmit_low [new_net eco_transmit_old_n]
wire_pin $transmit_inv A $transmit_before
wire_pin $transmit_inv Y $transmit_low

set transmit_oai [use $read_cluster oai21]
set transmit_next [new_net eco_transmit_next]
wire_pin $transmit_oai A1 $load_transmit_low
wire_pin $transmit_oai A2 $read_low
wire_pin $transmit_oai B1 $transmit_low
wire_pin $transmit_oai Y $transmit_next
wire_pin $transmit_flop D $transmit_next

# report
puts "\npins moved:"
foreach line $changes {
  puts "  $line"
}
puts "\nnets joined or left, loads before -> after:"
set over 0
set patch_nets {}
# A net that keeps every pin it had and has a wire keeps that wire and is only
# extended to its new pins. Any other is routed anew.
dict for {name net} $joined {
  set after [loads $net]
  puts [format "  %-34s %2d -> %2d  %s" $name [llength $before($name)] [llength $after] $after]
  if {[llength $after] > $max_fanout} {
    puts "  FAIL $name has [llength $after] loads, above the limit of $max_fanout"
    incr over
  }
  set kept 1
  foreach pin $before($name) {
    if {[lsearch -exact $after $pin] < 0} {
      set kept 0
    }
  }
  set route [expr {$kept && [$net getWire] ne "NULL" && ![dict exists $cleared $name] ? "extend" : "reroute"}]
  lappend patch_nets [list $name $route]
}
dict for {name net} $cleared {
  if {![dict exists $joined $name]} {
    lappend patch_nets [list $name reroute]
  }
}
if {$over > 0} {
  error "$over nets above the fanout limit"
}
puts "\nspares used:"
foreach inst $used {
  puts [format "  %-20s %-18s at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] {*}[center $inst]]
}

# records
set file [open $::env(PNR_DIR)/patch_nets.txt w]
foreach entry [lsort -index 0 $patch_nets] {
  puts $file [join $entry]
}
close $file

set file [open $::env(PNR_DIR)/spares_used.txt w]
foreach inst $used {
  puts $file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] {*}[center $inst]]
}
close $file

# The chain list of 1.1 with each new flop after the flop that feeds it. Names keep the
# list's escapes.
set file [open $::env(BASE_DIR)/chains.txt]
set lines [split [string trimright [read $file] \n] \n]
close $file
set inserted [dict create [$status_before getName] [$status_bit getName] [$enable_before getName] [$enable_bit getName]]
set entries {}
set count [dict create]
foreach line $lines {
  if {[string match #* $line]} {
    lappend entries [list header $line]
    continue
  }
  if {![regexp {^(\d+) \d+ (rise|fall) (\S+)$} $line -> chain edge name]} {
    error "chains.txt: unread line: $line"
  }
  lappend entries [list flop $chain $edge $name]
  dict incr count $chain
  if {[dict exists $inserted $name]} {
    lappend entries [list flop $chain rise [dict get $inserted $name]]
    dict incr count $chain
    puts "chain $chain: [dict get $inserted $name] after $name"
    dict unset inserted $name
  }
}
if {[dict size $inserted] > 0} {
  error "not on any chain: [dict keys $inserted]"
}
set file [open $::env(PNR_DIR)/chains.txt w]
set index [dict create]
foreach entry $entries {
  if {[lindex $entry 0] eq "header"} {
    set line [lindex $entry 1]
    if {[regexp {^# chain (\d+) (\S+) (\d+) (.*)$} $line -> chain clock length rest]} {
      set line "# chain $chain $clock [dict get $count $chain] $rest"
    }
    puts $file $line
    continue
  }
  lassign $entry kind chain edge name
  set position [expr {[dict exists $index $chain] ? [dict get $index $chain] : 0}]
  dict set index $chain [expr {$position + 1}]
  puts $file "$chain $position $edge $name"
}
close $file

write_db $::env(PNR_DIR)/patched.odb
write_def $::env(PNR_DIR)/patched.def
