# BUFFERS FOR THE SLEW THAT THE ROUTE LEAVES
# Procedures of the top ECO's report session (eco_report.tcl). They use
# ::block.

# SLEW AFTER THE ROUTE
# The point half way along a two-pin net's route, in um, from the guides
# that the router followed: the path runs from one pin through the overlap
# of each guide with the next to the other pin. Returns {} for a net of more
# pins or guides that don't make one chain.
proc eco_route_midpoint {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    return {}
  }
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  if {[llength $boxes] == 0} {
    return {}
  }
  lassign [[lindex $iterms 0] getAvgXY] found0 x0 y0
  lassign [[lindex $iterms 1] getAvgXY] found1 x1 y1
  if {!$found0 || !$found1} {
    return {}
  }
  # The chain starts at the guide that holds the first pin
  set first [lindex $boxes 0]
  if {!([$first xMin] <= $x0 && $x0 <= [$first xMax] && [$first yMin] <= $y0 && $y0 <= [$first yMax])} {
    lassign [list $x0 $y0 $x1 $y1] x1 y1 x0 y0
  }
  set points [list [list $x0 $y0]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set a [lindex $boxes [expr {$i - 1}]]
    set b [lindex $boxes $i]
    set xl [expr {max([$a xMin], [$b xMin])}]
    set xh [expr {min([$a xMax], [$b xMax])}]
    set yl [expr {max([$a yMin], [$b yMin])}]
    set yh [expr {min([$a yMax], [$b yMax])}]
    if {$xl > $xh || $yl > $yh} {
      return {}
    }
    lappend points [list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
  }
  lappend points [list $x1 $y1]
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  set left [expr {$length / 2.0}]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$step >= $left && $step > 0} {
      set f [expr {$left / $step}]
      set dbu [$::block getDbUnitsPerMicron]
      return [list [expr {($xa + $f * ($xb - $xa)) / $dbu}] [expr {($ya + $f * ($yb - $ya)) / $dbu}] \
        [expr {$length / $dbu}]]
    }
    set left [expr {$left - $step}]
  }
  return {}
}

# A buffer half way along the route of each pin's net that is over its slew
# limit, of its driver's master when that is a buffer, named mend_N.
# repair_design cannot do it on the routed top: it times the net that it
# repairs on a placement estimate again, which reads the slew as met (one
# violation "repaired" with no cell added, in a trial on top run 9).
# Returns the nets that changed.
proc eco_mend_slew {pins} {
  set changed {}
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    set middle [eco_route_midpoint $net]
    if {$middle eq ""} {
      puts "eco: no mend for the slew at $name: [$net getName] is not a two-pin net on one chain of guides"
      continue
    }
    lassign $middle x y length
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    set cell [expr {$driver ne "" && [string match BUF* [$driver getName]] ? [$driver getName] : "BUFx12f_ASAP7_75t_SL"}]
    while {[$::block findInst mend_$index] ne "NULL"} {
      incr index
    }
    puts [format "eco: %s on %s (%.1f um routed) at %.1f %.1f um, for the slew at %s" \
      $cell [$net getName] $length $x $y $name]
    insert_buffer -net [$net getName] -buffer_cell [lindex [get_lib_cells */$cell] 0] -location [list $x $y] \
      -buffer_name mend_$index -net_name mend_net_$index
    lappend changed [$net getName] mend_net_$index
  }
  return $changed
}
