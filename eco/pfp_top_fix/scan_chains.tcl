proc fix_is_register {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# The input port behind a cell's clock pin, through buffers, inverters and
# clock gates
proc fix_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "eco: no clock port behind [$inst getName]"
}

# Register leaves: nets on register clock pins and on no macro's, as a dict
# of net name to {root sinks}. The root is the clock port or clock gate that
# the leaf hangs from through buffers and an even number of inverters, and
# each sink is a register's place {x y}.
proc fix_clock_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set skipped [dict create]
  foreach inst [$block getInsts] {
    if {![fix_is_register [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $skipped $name]} {
      continue
    }
    if {![dict exists $leaves $name]} {
      set root [fix_leaf_root $net]
      set macro 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
      if {$root eq "" || $macro} {
        dict set skipped $name 1
        continue
      }
      dict set leaves $name [list $root {}]
    }
    lassign [dict get $leaves $name] root sinks
    dict set leaves $name [list $root [lappend sinks [$inst getLocation]]]
  }
  puts "eco: [dict size $leaves] register clock leaves"
  return $leaves
}

proc fix_leaf_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {$inverted ? "" : [$inst getName]}]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SCAN CHAINS
# The scan input pins that a net reaches, directly or through buffers, and
# whether it reaches a partition or a scan output port. Repair strings up to
# nine buffers on a scan net of the routed top (scan_in[16] of the fix
# build), so the walk follows up to 64.
proc fix_scan_reach {net depth} {
  set found {}
  set macro 0
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro 1
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth < 64 && [regexp {^(BUF|HB)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [fix_scan_reach [$output getNet] [expr {$depth + 1}]] more more_macro more_port
        lappend found {*}$more
        set macro [expr {$macro || $more_macro}]
        if {$more_port ne ""} {
          set port $more_port
        }
      }
    }
  }
  return [list $found $macro $port]
}

# The top's own chains, from scan_in to scan_out, as a dict of chain number
# to {clock port, flop names}. Chains that run into a partition are its own
# and left out.
proc fix_scan_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set members {}
    set partition 0
    while {1} {
      lassign [fix_scan_reach $net 0] found macro port
      if {$macro} {
        set partition 1
        break
      }
      if {[llength $found] == 0} {
        if {$port ne "scan_out\[$chain\]"} {
          error "eco: chain $chain ends without reaching scan_out\[$chain\] after [llength $members] flops"
        }
        break
      }
      if {[llength $found] > 1} {
        error "eco: chain $chain forks after [llength $members] flops: [lmap inst $found {$inst getName}]"
      }
      set flop [lindex $found 0]
      if {[llength $members] > 100000 || [lsearch -exact $members [$flop getName]] >= 0} {
        error "eco: chain $chain loops at [$flop getName]"
      }
      lappend members [$flop getName]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "eco: [$flop getName] of chain $chain drives nothing"
      }
    }
    if {$partition} {
      continue
    }
    set clocks [lsort -unique [lmap name $members {fix_clock_port [$block findInst $name]}]]
    if {[llength $clocks] != 1} {
      error "eco: chain $chain mixes clocks $clocks"
    }
    dict set chains $chain [list [lindex $clocks 0] $members]
  }
  return $chains
}
