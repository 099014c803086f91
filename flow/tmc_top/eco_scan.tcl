# Scan chain edits of the top's rounds

# Registers of a chain in shift order, traced back from its scan output through buffers
proc scan_chain_trace {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "flow: no scan output $chain"
  }
  set net [$port getNet]
  set flops {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return [lreverse $flops]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "flow: scan chain $chain has no driver on net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "flow: scan chain $chain passes $master [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "flow: scan chain $chain is open at [$inst getName]"
    }
  }
}

# Chain of every register on the given chains
proc scan_chain_members {chains} {
  set members [dict create]
  foreach chain $chains {
    foreach flop [scan_chain_trace $chain] {
      dict set members $flop $chain
    }
  }
  return $members
}

# Chained register nearest to a cell
proc nearest_chained {inst members} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {flop chain} $members {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Put a new scan register into a chain just ahead of a chained one
proc scan_insert_before {flop next} {
  set next_input [$next findITerm SI]
  set shift_net [$next_input getNet]
  [$flop findITerm SI] connect $shift_net
  $next_input disconnect
  $next_input connect [[$flop findITerm QN] getNet]
  puts "flow: [$flop getName] stitched ahead of [$next getName]"
}

# Report the chains in the scan stage's format
proc report_scan_chains {chains} {
  foreach chain $chains {
    puts "flow: scan chain $chain on core_clk has [llength [scan_chain_trace $chain]] flops"
  }
}
