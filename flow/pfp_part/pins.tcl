# Pin sides of the partition. Pixel streams enter on the south edge and
# everything else is on the north edge. The constraints are set here and the
# stock place_pins of the IO placement step then orders the pins inside each
# range by wire length, on M5 tracks clear of the supply straps.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::pin_edge_llx [expr {[$die xMin] / double($dbu)}]
set ::pin_edge_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

# Hooks are sourced inside a procedure, hence the global names.
proc edge_range {side from to} {
  set x1 [format %.3f [expr {$::pin_edge_llx + $from * $::pin_edge_width}]]
  set x2 [format %.3f [expr {$::pin_edge_llx + $to * $::pin_edge_width}]]
  return "$side:$x1-$x2"
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "pins.tcl: no port matches $pattern"
  }
  return $names
}

# SOUTH EDGE
# The row buffers stand along the west edge, so the pixel pins start to their east.
set_io_pin_constraint -pin_names [port_names pix_*] -region [edge_range bottom 0.24 0.86]

# NORTH EDGE
# The count stream leaves beside the count buffer in the north-east corner.
set_io_pin_constraint -pin_names [port_names cnt_*] -region [edge_range top 0.55 0.88]
set_io_pin_constraint -pin_names [concat [port_names cfg_*] [port_names sts_*]] \
  -region [edge_range top 0.08 0.34]
set_io_pin_constraint -pin_names [concat [port_names scan_*] [port_names test_mode]] \
  -region [edge_range top 0.35 0.46]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region [edge_range top 0.47 0.53]
