source $::env(TOP_FLOW)/geometry.tcl

# Pin centres go on the platform's tracks: M4 and M5 at 0.012 + 0.048 k, M6 at 0.016 + 0.064 k
proc place_edge_pin {name layer x y} {
  switch $layer {
    M4 { set y [snap $y 0.048 0.012]; set size {0.4 0.024} }
    M5 { set x [snap $x 0.048 0.012]; set size {0.024 0.4} }
    M6 { set y [snap $y 0.064 0.016]; set size {0.4 0.032} }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $size -force_to_die_boundary
}

# PIXEL STREAMS
# Streams k and k + 4 share the column of partitions k and k + 4. Their pins
# are interleaved, 0.192 um apart, centred under the partitions' pixel pins
# and in the same order as those pins, so that no two routes of a stream cross.
set stream_pins {pix_valid pix_sol pix_sof}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend stream_pins "pix_data\[$bit\]"
}
set ordered {}
set centre 0.0
foreach pin $stream_pins {
  set x [partition_pin_x $pin]
  lappend ordered [list $pin $x]
  set centre [expr {$centre + $x / [llength $stream_pins]}]
}
set ordered [lsort -real -index 1 $ordered]

proc top_stream_pin {pin stream} {
  if {[regexp {^pix_data\[(\d+)\]$} $pin -> bit]} {
    return "pix_data\[[expr {32 * $stream + $bit}]\]"
  }
  return "$pin\[$stream\]"
}

set slot 0.192
for {set stream 0} {$stream < 4} {incr stream} {
  set origin_x [lindex [partition_origin $stream] 0]
  set x [expr {$origin_x + $centre - $slot * ([llength $ordered] - 0.5)}]
  foreach entry $ordered {
    set pin [lindex $entry 0]
    place_edge_pin [top_stream_pin $pin $stream] M5 $x 0
    place_edge_pin [top_stream_pin $pin [expr {$stream + 4}]] M5 [expr {$x + $slot}] 0
    set x [expr {$x + 2 * $slot}]
  }
}

# OUTPUT STREAM
# Above the hub, in strip order, with the handshake in the middle.
set axis_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend axis_pins "axis_tdata\[$bit\]"
}
lappend axis_pins axis_tvalid axis_tready axis_tlast {axis_tuser[0]} {axis_tuser[1]}
for {set bit 64} {$bit < 128} {incr bit} {
  lappend axis_pins "axis_tdata\[$bit\]"
}
set hub_x0 [expr {$::pitch + 1.0}]
set axis_step [expr {floor(($::pitch - 2.0) / [llength $axis_pins] / 0.048) * 0.048}]
set x [expr {$hub_x0 + ($::pitch - 2.0 - $axis_step * ([llength $axis_pins] - 1)) / 2}]
foreach pin $axis_pins {
  place_edge_pin $pin M5 $x $::die_h
  set x [expr {$x + $axis_step}]
}

# EAST EDGE
# Clocks, resets, test and the register port, centred on the middle channel.
# Alternate pins go on M4 and M6 to halve the span.
set east_pins {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite}
foreach {bus width} {apb_paddr 12 apb_pwdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend east_pins "$bus\[$bit\]"
  }
}
lappend east_pins core_clk core_rst_n scan_en test_mode
for {set bit 0} {$bit < 32} {incr bit} {
  lappend east_pins "apb_prdata\[$bit\]"
}
lappend east_pins apb_pready apb_pslverr
for {set chain 0} {$chain < 36} {incr chain} {
  lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_step 0.128
set y [expr {$::middle_y - $east_step * ([llength $east_pins] - 1) / 4}]
set layer M4
foreach pin $east_pins {
  place_edge_pin $pin $layer $::die_w $y
  if {$layer eq "M4"} {
    set layer M6
  } else {
    set layer M4
    set y [expr {$y + $east_step}]
  }
}

set unplaced {}
foreach bterm [$::block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
