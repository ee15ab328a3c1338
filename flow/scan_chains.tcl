# Scan chains: clock domains, chain ends and the nets between flops

set clock_ports {clk_core clk_pix clk_mm}

# clock domains
# A clock pin is traced back to the clock ports through pads, buffers, gates and the
# BIST clock mux, counting inverters on the way. The output FIFO's read side sees
# both clk_core and clk_mm behind the mux, and belongs to clk_mm.
proc net_clocks {net} {
  global clocks_of clock_ports
  set name [$net getName]
  if {[info exists clocks_of($name)]} {
    return $clocks_of($name)
  }
  set clocks_of($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[lsearch $clock_ports [$bterm getName]] >= 0} {
      lappend found [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverting 0
    if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master]} {
      continue
    } elseif {[string match sg13g2_IOPad* $master]} {
      set inputs [list [$inst findITerm pad]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inverting [string match sg13g2_inv* $master]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if {[$input getNet] eq "NULL"} {
        continue
      }
      foreach source [net_clocks [$input getNet]] {
        lassign $source port inverted
        lappend found [list $port [expr {$inverted ^ $inverting}]]
      }
    }
  }
  set clocks_of($name) [lsort -unique $found]
  return $clocks_of($name)
}

proc flop_domain {flop} {
  set sources [net_clocks [[$flop findITerm CLK] getNet]]
  set ports [lsort -unique [lmap source $sources {lindex $source 0}]]
  if {$ports eq {clk_core clk_mm}} {
    set port clk_mm
  } elseif {[llength $ports] == 1} {
    set port [lindex $ports 0]
  } else {
    error "[$flop getName]: clock from '$ports'"
  }
  set edges [lsort -unique [lmap source $sources {
    if {[lindex $source 0] ne $port} continue
    lindex $source 1
  }]]
  if {[llength $edges] != 1} {
    error "[$flop getName]: both edges of $port"
  }
  return [list $port [lindex $edges 0]]
}

# chain ends
# A chain must end on a flop whose data comes through logic from flops of its own
# domain alone. A synchronizer's first stage there fails the crossing checks, so flops
# fed by a port, a tie cell or straight from another flop never end a chain. The
# falling-edge flops of the clock mux take their data straight from the second stage
# of their request synchronizer, so they are let through with straight set and must
# still see flops of their own domain alone.
proc ends_cleanly {flop {straight 0}} {
  global domain_of
  set domain $domain_of([$flop getName])
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {!$straight && [$iterm isOutputSignal]
        && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  set pending [list $data]
  set seen {}
  set own 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 400 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {$domain_of([$inst getName]) ne $domain} {
          return 0
        }
        set own 1
      } elseif {[string match sg13g2_tie* $master] || [[$inst getMaster] isBlock]} {
        return 0
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $own
}

# nets between flops
proc q_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master]} {
      return
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
