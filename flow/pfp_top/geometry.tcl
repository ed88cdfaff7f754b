set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc snap {value step {origin 0} {rounding round}} {
  set steps [tcl::mathfunc::$rounding [expr {($value - $origin) / $step + ($rounding eq "round" ? 0 : 1e-9 * ($rounding eq "ceil" ? -1 : 1))}]]
  expr {$origin + $steps * $step}
}

# A box shrunk onto whole sites and rows, so that every cell inside it fits
proc core_grid_box {x0 y0 x1 y1} {
  list [snap $x0 0.054 $::core_x0 ceil] [snap $y0 0.27 $::core_y0 ceil] \
    [snap $x1 0.054 $::core_x0 floor] [snap $y1 0.27 $::core_y0 floor]
}

set die [$::block getDieArea]
set core [$::block getCoreArea]
set ::die_w [um [$die dx]]
set ::die_h [um [$die dy]]
set ::core_x0 [um [$core xMin]]
set ::core_y0 [um [$core yMin]]

set ::part_master [[ord::get_db] findMaster pfp_part]
set ::part_w [um [$::part_master getWidth]]
set ::part_h [um [$::part_master getHeight]]

# FLOORPLAN GRID
# Five column pitches of W/5. The south row holds P0 to P3 and the north row
# P4 to P7, both at pitches 0, 2, 3 and 4, and the hub takes pitch 1 above
# the keep-out. Partitions snap to 0.432 um in x, a multiple of the site and
# of the M3 and M5 pitches, so that their pins stay on the top's tracks.
set ::pitch [expr {$::die_w / 5}]
set ::column_offset [snap [expr {($::pitch - $::part_w) / 2}] 0.432]
set ::strip $::env(TOP_STRIP)
set ::row_y(south) [snap $::strip 0.27 $::core_y0]
set ::row_y(north) [snap [expr {$::die_h - $::strip - $::part_h}] 0.27 $::core_y0]

set ::keepout [list [expr {$::die_w / 5}] 0 [expr {2 * $::die_w / 5}] [expr {$::die_h / 4}]]
set ::middle_y [expr {($::row_y(south) + $::part_h + $::row_y(north)) / 2}]

# Partition k: columns 0, 2, 3, 4; south row for k < 4
proc partition_origin {index} {
  set column [lindex {0 2 3 4} [expr {$index % 4}]]
  set row [expr {$index < 4 ? "south" : "north"}]
  list [expr {$column * $::pitch + $::column_offset}] $::row_y($row)
}

proc partition_index {inst} {
  if {![regexp {u_part(\d+)$} [$inst getName] -> index]} {
    error "floorplan: partition [$inst getName] has no index in its name"
  }
  return $index
}

proc partitions {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "pfp_part"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 8} {
    error "floorplan: [llength $found] instances of pfp_part, 8 expected"
  }
  return $found
}

# Centre of a partition pin, in the partition's own frame
proc partition_pin_x {pin_name} {
  set mterm [$::part_master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "floorplan: pfp_part has no pin $pin_name"
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}
