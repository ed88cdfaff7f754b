# SCAN CHAINS
# The top's scan flops are stitched after the clock tree, per clock into the
# chains of SCAN_CHAINS (clock port:first:last). Flops of one clock leaf
# stay together, so that only the links between leaves see clock skew, and
# the leaves follow a serpentine over 20 um columns by their centres. SDFH
# has only QN, so every stage inverts. The chains are listed in
# scan_chains.txt, as at the partition.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {20 * $dbu}]
set flop_column_width [expr {5 * $dbu}]
set ::port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The clock port behind a flop, through any buffer, inverter or clock gate
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "CLK" || $net eq "NULL")} {
        set net [$iterm getNet]
      }
    }
  }
  error "scan: no clock port drives [$inst getName]"
}

# A port net whose driver was only a tie or a port buffer loses that driver
proc free_output_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Serpentine key over columns of the given width: up in even columns, down
# in odd ones
proc serpentine {x y width} {
  set column [expr {int($x / $width)}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

# A buffer between a scan port and the chain, inside the core next to the
# pin. Detailed placement legalizes it.
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master $::port_buffer
  set core [$block getCoreArea]
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# LEAVES
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port_of $inst]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $clock $leaf $inst
  }
}

# ORDER
set orders [dict create]
dict for {clock flops} $leaves {
  set groups [dict create]
  foreach {leaf inst} $flops {
    dict lappend groups $leaf $inst
  }
  set keyed {}
  dict for {leaf insts} $groups {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix / double([llength $insts])}]
      set y [expr {$y + $iy / double([llength $insts])}]
    }
    set members {}
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      lappend members [concat [serpentine $ix $iy $flop_column_width] [list $inst]]
    }
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    lappend keyed [concat [serpentine $x $y $column_width] [list [lmap member $members {lindex $member 2}]]]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $group 2]
  }
  dict set orders $clock $ordered
  puts "scan: $clock has [llength $ordered] flops on [dict size $groups] clock leaves"
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length; then the flops from scan_in to scan_out"
foreach chain_spec $::env(SCAN_CHAINS) {
  lassign [split $chain_spec :] clock first last
  set members {}
  if {[dict exists $orders $clock]} {
    set members [dict get $orders $clock]
    dict unset orders $clock
  }
  set count [expr {$last - $first + 1}]
  set length [expr {int(ceil([llength $members] / double($count)))}]
  if {$length > $::env(SCAN_CHAIN_MAX)} {
    error "scan: $clock needs chains of $length flops, more than $::env(SCAN_CHAIN_MAX)"
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $length}]
    set stages [lrange $members $start [expr {$start + $length - 1}]]
    if {![llength $stages]} {
      error "scan: chain $chain on $clock has no flops"
    }

    # scan_in has no load before this point, so no port buffer either
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $port_net
    }
    set buffer [port_buffer $scan_in "scan_in_${chain}_buffer"]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_${chain}_chain"]
    [$buffer findITerm Y] connect $net

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $stages]"
    foreach inst $stages {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${chain}_[$inst getId]"]
        $qn connect $net
      }
      puts $report [$inst getName]
    }

    # The RTL ties scan_out low. The chain's last flop drives it through a
    # port buffer of its own, as every other output has.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    free_output_port $scan_out
    set buffer [port_buffer $scan_out "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    puts "scan: chain $chain on $clock, [llength $stages] flops, from [[lindex $stages 0] getName] to [[lindex $stages end] getName]"
  }
}
close $report

if {[dict size $orders]} {
  error "scan: no chain for the flops of [dict keys $orders]"
}
