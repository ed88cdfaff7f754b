# Floorplan and scan targets of the partition, on a placed or routed database.
# Usage: openroad -exit -no_init scripts/check_part_targets.tcl
# with PART_DB (.odb), PART_CHAINS (chain list) and PART_FLOOR_MK (the flow's
# floorplan settings) in the environment.

set failures 0
proc fail {group message} {
  global failures
  incr failures
  puts "FAIL $group: $message"
}

foreach name {PART_DB PART_CHAINS PART_FLOOR_MK} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input: $name is not set or names no file"
    exit 1
  }
}

read_db $::env(PART_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set placed_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    incr macro_count
  }
  set placed_area [expr {$placed_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $placed_area / $core_area}]
puts [format "outline: %.2f x %.2f um, aspect %.2f, utilization %.1f%%" $width $height $aspect $utilization]
if {$aspect > 1.25} {
  fail outline [format "aspect %.2f is above 1.25" $aspect]
}
set utilization_limit [expr {[info exists ::env(PART_UTILIZATION_LIMIT)] ? $::env(PART_UTILIZATION_LIMIT) : 54.0}]
if {$utilization > $utilization_limit} {
  fail utilization [format "%.1f%% is above the %.0f%% target" $utilization $utilization_limit]
}
if {$macro_count != 4} {
  fail macro "$macro_count macros, not 4"
}

# PIN SIDES
# Pixel pins on the south edge, every other signal pin on the north edge.
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side middle
    if {$y <= [$die yMin] + 1.0 * $dbu} {
      set side south
    } elseif {$y >= [$die yMax] - 1.0 * $dbu} {
      set side north
    }
    set wanted [expr {[string match pix_* $name] ? "south" : "north"}]
    if {$side ne $wanted} {
      fail pins "$name is on the $side side, not $wanted"
    }
    incr pins
  }
}
puts "pins: $pins signal pins checked"

# ROUTING LAYERS
set settings [read [open $::env(PART_FLOOR_MK)]]
if {![regexp {MAX_ROUTING_LAYER\s*=\s*M(\d)} $settings -> top_layer]} {
  fail layers "no MAX_ROUTING_LAYER in $::env(PART_FLOOR_MK)"
} elseif {$top_layer > 6} {
  fail layers "MAX_ROUTING_LAYER is M$top_layer, above M6"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d)$} $layer -> level] && $level > 6} {
        fail layers "[$bterm getName] has a pin on $layer"
      }
    }
  }
}

# Routed signal wires, on a routed database
set routed_nets 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [regexp {^M(\d)$} [$layer getName] -> level] && $level > 6} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {[info exists ::env(PART_ROUTED)] && $::env(PART_ROUTED) && !$routed_nets} {
  fail layers "PART_ROUTED is set but no signal net is routed"
}
foreach name [lrange $high_nets 0 4] {
  fail layers "$name is routed above M6"
}
if {[llength $high_nets] > 5} {
  fail layers "[expr {[llength $high_nets] - 5}] more nets routed above M6"
}
puts "layers: top signal layer M$top_layer, $routed_nets routed signal nets, [llength $high_nets] of them above M6"

# SCAN CHAINS
# Every flop but the synchronizer stages is on exactly one chain, each chain
# is at most 3,000 flops and runs from scan_in[k] to scan_out[k].
set chain_of {}
set chains 0
set current -1
foreach line [split [read [open $::env(PART_CHAINS)]] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index input output length]} {
    incr chains
    set current $index
    set expected($index) $length
    set counted($index) 0
    if {$input ne "scan_in\[$index\]" || $output ne "scan_out\[$index\]"} {
      fail chains "chain $index runs from $input to $output"
    }
    if {$length > 3000} {
      fail chains "chain $index has $length flops"
    }
    continue
  }
  if {$current < 0} {
    fail chains "flop before any chain header: $line"
    continue
  }
  set flop [string map {\\ {}} $line]
  if {[dict exists $chain_of $flop]} {
    fail chains "$flop is on two chains"
  }
  dict set chain_of $flop $current
  incr counted($current)
}
if {$chains != 4} {
  fail chains "$chains chains, not 4"
}
foreach index [array names expected] {
  if {$counted($index) != $expected($index)} {
    fail chains "chain $index lists $counted($index) flops, header says $expected($index)"
  }
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  incr flops
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $chain_of $name]} {
    fail chains "$name ($master) is on no chain"
  } elseif {![string match SDF* $master]} {
    fail chains "$name is on a chain but is a $master"
  }
}
puts "chains: $chains chains, [dict size $chain_of] flops listed, $flops flops in the design"

if {$failures} {
  puts "TARGETS FAILED: $failures findings"
  exit 1
}
puts "TARGETS PASSED"
