# Scan chain stitching, run after global placement.
#
# The scan flops are split into four chains of equal length, one for each
# pair of scan ports, in vertical stripes from west to east. A chain starts
# at its scan_in pin on the north edge, runs south through the west half of
# its stripe and comes back north through the east half to its scan_out pin.
# Each half is walked in bands, alternating direction from band to band.
# SDFH has only QN, so the data inverts at every stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set chain_limit 3000
set band_height 4.32

# CLOCK DOMAINS
# Walk back from a clock pin through buffers, inverters and clock gates to
# the port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "too deep"
}

set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y]
  dict incr domains [clock_source [$inst findITerm CLK]]
}
puts "scan: [llength $flops] scan flops, clock sources: $domains"
if {[dict size $domains] != 1} {
  error "scan: the chains are stitched for one clock domain, found [dict keys $domains]"
}
if {[llength $flops] > $chain_count * $chain_limit} {
  error "scan: [llength $flops] flops exceed $chain_count chains of $chain_limit"
}

# ORDER
proc band_order {flops top_down} {
  set bands [dict create]
  foreach flop $flops {
    set band [expr {int(floor([lindex $flop 2] / $::scan_band_height))}]
    dict lappend bands $band $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$top_down} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

set ::scan_band_height $band_height
set by_x [lsort -real -index 1 $flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$middle - 1}]]
  set east [lrange $stripe $middle end]
  lappend chains [concat [band_order $west 1] [band_order $east 0]]
}

# PORT NETS
# buffer_ports may have put a buffer behind scan_in and in front of
# scan_out. The RTL ties scan_out low, and the tie is replaced by the chain.
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [buffer_output $inst]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${port}_buffered"]
        $out connect $net
      }
    }
  }
  return $net
}

proc scan_output_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      $driver disconnect
      odb::dbInst_destroy $inst
      return $net
    }
    if {![string match BUF* $master_name]} {
      error "scan: $port is driven by [$inst getName] ($master_name), not by a tie"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan: no tie found behind $port"
}

# OUTPUT BUFFER
# buffer_ports skips outputs that the RTL ties, so scan_out has no buffer
# once the chain drives it. The buffer stands inside the core next to the
# port, and detailed placement legalizes it.
proc buffer_scan_output {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 1} {
      return
    }
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set stem [regsub -all {[^A-Za-z0-9]+} $port_name _]
  set stem [string trimright $stem _]
  set buffer [odb::dbInst_create $block $master ${stem}_buffer]
  set port_net [odb::dbNet_create $block ${stem}_port]
  set core [$block getCoreArea]
  set pin_box [$port getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $port disconnect
  $port connect $port_net
  [$buffer findITerm Y] connect $port_net
  puts "scan: $port_name buffered by ${stem}_buffer"
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length; then the flops from scan_in to scan_out"
set chain 0
foreach order $chains {
  set net [scan_input_net "scan_in\[$chain\]"]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_[llength $order]_[$inst getId]"]
      $qn connect $net
    }
    puts $report [$inst getName]
  }
  set out_net [scan_output_net "scan_out\[$chain\]"]
  set last [lindex $order end 0]
  set qn_net [[$last findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "scan_out_${chain}_chain"]
    [$last findITerm QN] connect $qn_net
  }
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $qn_net
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $qn_net
  }
  odb::dbNet_destroy $out_net
  buffer_scan_output "scan_out\[$chain\]"
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0 0] getName] to [$last getName]"
  incr chain
}
close $report
