# Macro placement of the partition, from its data flow.
#
# Pixels enter at the south edge, the first pass writes both row buffers and
# the second pass reads them, so the two row buffers are stacked from the
# south-west corner up the west edge. Their pins are on the left (west) edge
# of the macro, so they are mirrored (MY) to face the logic in the east. The
# second pass writes the window memory, and the count buffer feeds the count
# pins on the north edge, so both stand in the north-east corner, stacked
# down the east edge, unmirrored (R0) with their pins facing west. Every
# macro stands at the core edge (within one track pitch), so no short rows
# without taps are left between a macro and the edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Gap between stacked macros, a multiple of the row height
set stack_gap 0.54

# Macro origins stand on the M4 track pitch, which puts the fakerams' M4
# pins on tracks. Off track by 12 nm, the row buffers' pins could not be
# reached by the detailed router (DRT-0255).
set ::track_pitch 0.048

proc on_track {y direction} {
  set steps [expr {$y / $::track_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $::track_pitch}]]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macros.tcl: no instance of $master_name"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macro %-40s %-20s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orientation [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}]]
}

# ROW BUFFERS
set y [on_track $core_lly up]
foreach inst [macros_of fakeram_256x64] {
  lassign [master_size $inst] width height
  put_macro $inst $core_llx $y MY
  set y [on_track [expr {$y + $height + $stack_gap}] up]
}

# COUNT BUFFER AND WINDOW MEMORY
set y $core_ury
foreach master {fakeregfile_128x64 fakeregfile_64x64} {
  foreach inst [macros_of $master] {
    lassign [master_size $inst] width height
    set y [on_track [expr {$y - $height}] down]
    put_macro $inst [expr {$core_urx - $width}] $y R0
    set y [expr {$y - $stack_gap}]
  }
}
