read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMP ARRAY
# Each rail has bumps on a 40 um grid. The VSS grid is offset by half a
# pitch in both directions, and the array is centred on the die. A bump's
# 12 um pad feeds the M9 straps of its rail that run under it.
set pitch 40.0
set pad 12.0
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set keepout [list [expr {$die_w / 5}] 0 [expr {2 * $die_w / 5}] [expr {$die_h / 4}]]

proc centred_positions {length pitch pad} {
  set count [expr {int(floor(($length - $pad) / ($pitch / 2))) + 1}]
  set first [expr {($length - ($count - 1) * $pitch / 2) / 2}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$first + $i * $pitch / 2}]
  }
  return $positions
}

proc straps {block net_name layer_name} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set straps(VDD) [straps $block VDD M9]
set straps(VSS) [straps $block VSS M9]
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
set dropped 0

set columns [centred_positions $die_w $pitch $pad]
set rows [centred_positions $die_h $pitch $pad]
foreach y $rows row_index [lsearch -all $rows *] {
  foreach x $columns column_index [lsearch -all $columns *] {
    if {($row_index + $column_index) % 2} {
      continue
    }
    set net [expr {$row_index % 2 ? "VSS" : "VDD"}]
    set pad_x0 [expr {$x - $pad / 2}]
    set pad_x1 [expr {$x + $pad / 2}]
    set pad_y0 [expr {$y - $pad / 2}]
    set pad_y1 [expr {$y + $pad / 2}]
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    if {$pad_x1 > $keep_x0 && $pad_x0 < $keep_x1 && $pad_y0 < $keep_y1} {
      incr dropped
      continue
    }
    set fed 0
    foreach strap $straps($net) {
      lassign $strap sx0 sy0 sx1 sy1
      set strap_x [expr {($sx0 + $sx1) / 2.0 / $dbu}]
      if {$strap_x < $pad_x0 || $strap_x > $pad_x1} {
        continue
      }
      foreach offset {-0.33 0 0.33} {
        set point_y [expr {$y + $offset * $pad}]
        if {$point_y * $dbu >= $sy0 && $point_y * $dbu <= $sy1} {
          lappend points($net) [list $strap_x $point_y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error "power_sources: no $net strap under the bump at ($x, $y)"
    }
    incr bumps($net)
  }
}

# SIGN-OFF SOURCES
set out [open $::env(POWER_SOURCES) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point $points($net) {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $out "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
}
close $out
puts "power_sources: $bumps(VDD) VDD and $bumps(VSS) VSS bumps, $dropped over the keep-out,\
  [llength $points(VDD)] and [llength $points(VSS)] feed points in $::env(POWER_SOURCES)"
