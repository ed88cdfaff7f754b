read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc covers {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

# DIE
set die [$block getDieArea]
set die_w [$die dx]
set die_h [$die dy]
puts "die: [um $die_w] x [um $die_h] um"
if {$die_w != 2 * $die_h} {
  fail "die is [um $die_w] x [um $die_h] um, not 2:1"
}

# KEEP-OUT
# W/5 to 2W/5 and 0 to H/4, rounded inward to the database grid
set keep_x0 [expr {($die_w + 4) / 5}]
set keep_x1 [expr {(2 * $die_w) / 5}]
set keep_y0 0
set keep_y1 [expr {$die_h / 4}]
set keepout [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
puts "keep-out: [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1] um"

set cells 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    incr cells
    if {$cells <= 5} {
      fail "cell [$inst getName] in the keep-out"
    }
  }
}
if {$cells > 5} {
  fail "[expr {$cells - 5}] more cells in the keep-out"
}

foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    fail "row [$row getName] runs into the keep-out"
  }
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no hard placement blockage covers the whole keep-out"
}

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box {*}$keepout]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
    if {[$layer getName] ni $blocked_layers} {
      fail "no routing obstruction covers the keep-out on [$layer getName]"
    }
  }
}

# Routed wires are walked segment by segment, each widened by half its
# layer's width. A net's bounding box can span the keep-out while its metal
# runs round it, and dbWire's own box is not readable from Tcl here.
proc wire_in_box {wire x0 y0 x1 y1} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set half 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      set half [expr {[$layer getWidth] / 2}]
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      lassign [expr {[llength $previous] ? $previous : [list $x $y]}] px py
      set sx0 [expr {min($x, $px) - $half}]
      set sx1 [expr {max($x, $px) + $half}]
      set sy0 [expr {min($y, $py) - $half}]
      set sy1 [expr {max($y, $py) + $half}]
      if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
        return 1
      }
      set previous [list $x $y]
    }
  }
  return 0
}

set metal 0
set routed_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout]} {
        incr metal
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    if {[wire_in_box $wire {*}$keepout]} {
      incr metal
      if {$metal <= 5} {
        fail "net [$net getName] is routed through the keep-out"
      }
    }
  }
}
if {[info exists ::env(TOP_ROUTED)] && $::env(TOP_ROUTED) && !$routed_nets} {
  fail "TOP_ROUTED is set but no signal net is routed"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$keepout]} {
        incr metal
      }
    }
  }
}
if {$metal} {
  fail "$metal shapes of metal in the keep-out"
}
puts "keep-out: $cells cells, $metal shapes or routed nets, obstructions on [llength $blocked_layers] layers, $routed_nets routed nets"

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfp_part"} {
    lappend partitions $inst
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], not R0"
    }
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    if {![covers $die {*}[list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]]} {
      fail "[$inst getName] is not inside the die"
    }
  }
}
if {[llength $partitions] != 8} {
  fail "[llength $partitions] instances of pfp_part, 8 expected"
}
foreach a $partitions {
  foreach b $partitions {
    if {[$a getId] < [$b getId] && [overlaps [$a getBBox] [[$b getBBox] xMin] [[$b getBBox] yMin] [[$b getBBox] xMax] [[$b getBBox] yMax]]} {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}

# Plain channels: between neighbours in a row, except across the hub column,
# and the middle channel between the rows.
set channel_max [expr {round($::env(TOP_CHANNEL_MAX) * $dbu)}]
set rows {}
foreach inst $partitions {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer [dict keys $rows]]
if {[llength $row_keys] != 2} {
  fail "partitions stand in [llength $row_keys] rows, 2 expected"
}
foreach key $row_keys {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $key]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}]] getBBox]
    set east [[lindex $row $i] getBBox]
    set gap [expr {[$east xMin] - [$west xMax]}]
    set pair "[[lindex $row [expr {$i - 1}]] getName]-[[lindex $row $i] getName]"
    if {[$west xMax] <= $keep_x0 && [$east xMin] >= $keep_x1} {
      puts "hub: $pair [um $gap] um"
      continue
    }
    puts "channel: $pair [um $gap] um"
    if {$gap > $channel_max} {
      fail "channel $pair is [um $gap] um, more than [um $channel_max]"
    }
  }
}
if {[llength $row_keys] == 2} {
  set south [[lindex [dict get $rows [lindex $row_keys 0]] 0] getBBox]
  set north [[lindex [dict get $rows [lindex $row_keys 1]] 0] getBBox]
  set middle [expr {[$north yMin] - [$south yMax]}]
  puts "channel: middle [um $middle] um, south strip [um [$south yMin]] um, north strip [um [expr {$die_h - [$north yMax]}]] um"
  if {$middle > $channel_max} {
    fail "middle channel is [um $middle] um, more than [um $channel_max]"
  }
}

# PINS
# pix_ on the south edge (streams 0 and 4 west of the keep-out, the rest
# east of it), axis_ on the north edge above the hub, everything else on
# the east edge beside the middle channel.
set wrong 0
set counts [dict create south 0 north 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reason ""
  if {[regexp {^pix_(\w+?)(\[(\d+)\])?$} $name -> base - index]} {
    set stream [expr {$base eq "data" ? $index / 32 : $index}]
    if {[$box yMin] != 0} {
      set reason "not on the south edge"
    } elseif {$stream % 4 == 0 && $x >= $keep_x0} {
      set reason "stream $stream east of the keep-out's west side"
    } elseif {$stream % 4 != 0 && $x <= $keep_x1} {
      set reason "stream $stream west of the keep-out's east side"
    }
    dict incr counts south
  } elseif {[string match axis_* $name]} {
    if {[$box yMax] != $die_h} {
      set reason "not on the north edge"
    } elseif {$x < $keep_x0 || $x > $keep_x1} {
      set reason "not above the hub"
    }
    dict incr counts north
  } else {
    if {[$box xMax] != $die_w} {
      set reason "not on the east edge"
    } elseif {[llength $row_keys] == 2 && ($y < [$south yMax] - $channel_max || $y > [$north yMin] + $channel_max)} {
      set reason "not beside the middle channel"
    }
    dict incr counts east
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[lsearch $routing_layers $layer] > [lsearch $routing_layers M7]} {
        set reason "on $layer, above M7"
      }
    }
  }
  if {$reason ne ""} {
    incr wrong
    fail "pin $name at ([um $x], [um $y]) $reason"
  }
}
puts "pins: [dict get $counts south] south, [dict get $counts north] north, [dict get $counts east] east, $wrong misplaced"

# ROUTING LAYERS
foreach setting {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set layer $::env($setting)
  puts "layers: $setting = $layer"
  if {[lsearch $routing_layers $layer] > [lsearch $routing_layers M7]} {
    fail "$setting is $layer, signals may use M1 to M7 only"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [lsearch $routing_layers [[$box getTechLayer] getName]] > [lsearch $routing_layers M7]} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [lsearch $routing_layers [$layer getName]] > [lsearch $routing_layers M7]} {
        incr high_wires
        break
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wires above M7"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules met"
