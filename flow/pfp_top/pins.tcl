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
# Stream k sits under the pixel pins of partition k, so its bank and its
# route run straight north. The north-row stream of a column is put half a
# pin spacing east of the south-row stream that shares the column.
set stream_pins {pix_valid pix_sol pix_sof}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend stream_pins "pix_data\[$bit\]"
}
set local_x {}
foreach pin $stream_pins {
  lappend local_x [partition_pin_x $pin]
}
set sorted [lsort -real $local_x]
set spacing 1e9
for {set i 1} {$i < [llength $sorted]} {incr i} {
  set spacing [expr {min($spacing, [lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]])}]
}
set north_shift [expr {max(0.048, [snap [expr {$spacing / 2}] 0.048])}]
if {$north_shift > $spacing - 0.096} {
  error "pins: partition pixel pins are [format %.3f $spacing] um apart, too close to share a column"
}

for {set stream 0} {$stream < 8} {incr stream} {
  set origin_x [lindex [partition_origin $stream] 0]
  set shift [expr {$stream < 4 ? 0 : $north_shift}]
  foreach pin $stream_pins x $local_x {
    regsub {^(pix_\w+)(\[(\d+)\])?$} $pin {\1} base
    if {$base eq "pix_data"} {
      regexp {\[(\d+)\]} $pin -> bit
      set top_pin "pix_data\[[expr {32 * $stream + $bit}]\]"
    } else {
      set top_pin "$base\[$stream\]"
    }
    place_edge_pin $top_pin M5 [expr {$origin_x + $x + $shift}] 0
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
