# CLOCK TRUNK
# The upper levels of the core_clk tree are placed here from the floorplan,
# and the tree builder makes only the leaves below the taps. A trunk runs
# from the east clock pin along the middle channel to the die centre and
# branches there west and east, so that the five column taps are about
# equally far from the pin. Each column tap feeds its partitions' clock pins
# and three register taps: the south strip (or the hub's south half), the
# middle channel and the north strip. clock_balance.tcl then evens out the
# taps once the leaves exist.
source $::env(TOP_FLOW)/geometry.tcl

set ::clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clock_port [$::block findBTerm core_clk]
set root_net [$clock_port getNet]
set ::clock_taps [dict create]
set ::clock_partition_drivers [dict create]
set ::clock_trunk_nets {}

proc clock_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::clock_buffer $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::clock_trunk_nets $net
  return $net
}

# Repeaters at most 70 um apart along the middle channel, then the end buffer
proc clock_run {name x0 x1 input_net} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / 70.0)))}]
  set net $input_net
  for {set step 1} {$step < $steps} {incr step} {
    set net [clock_buffer ${name}_$step [expr {$x0 + ($x1 - $x0) * $step / $steps}] $::middle_y $net]
  }
  clock_buffer $name $x1 $::middle_y $net
}

# SINKS
# Every register and clock gate on core_clk goes to a column (W/5 pitch) and
# a band: the south strip, the middle channel, the north strip, or the plain
# channel beside a partition of the south or the north row. A tap whose registers spread from a strip
# into a plain channel had its branch points inside the partition, pushed to
# the partition's edge, and leaf nets 70 um long (385 ps of clock slew at
# global route). The hub column splits at the middle channel into its two
# halves.
set sinks [dict create]
set partition_pins {}
set south_strip [expr {$::row_y(south) + 1.0}]
set north_strip [expr {$::row_y(north) + $::part_h - 1.0}]
set middle_low [expr {$::row_y(south) + $::part_h - 1.0}]
set middle_high [expr {$::row_y(north) + 1.0}]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min(4, int([um $x] / $::pitch))}]
  set y [um $y]
  if {$column == 1} {
    set band [expr {$y < $::middle_y ? "south" : "north"}]
  } elseif {$y < $south_strip} {
    set band south
  } elseif {$y > $north_strip} {
    set band north
  } elseif {$y > $middle_low && $y < $middle_high} {
    set band middle
  } else {
    # A plain channel lies on a column boundary and is named by it, so that
    # a tap's registers stay on one side of the partition. Tapped by
    # column, one tap served both edges of the partition, and its leaves
    # crossed it (158 ps of clock slew).
    set column [expr {min(4, int(round([um $x] / $::pitch)))}]
    set band [expr {$y < $::middle_y ? "south_channel" : "north_channel"}]
  }
  dict lappend sinks "$column $band" $iterm
}

# TRUNKS
# Two trunks leave the root buffer side by side, one for the registers and
# one for the partition pins. The partitions' registers are clocked their
# Liberty insertion delay after the pin, so the register trunk needs that
# much more delay than the partition trunk; balancing puts it at the
# register trunk's entry, where every register shares it, instead of one
# chain a tap.
set column_x {}
for {set column 0} {$column < 5} {incr column} {
  lappend column_x [expr {($column + 0.5) * $::pitch}]
}
set centre_x [lindex $column_x 2]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 3] + [lindex $column_x 4]) / 2}]
set root_x [expr {$::die_w - 3.0}]
set root [clock_buffer clk_trunk_root $root_x $::middle_y $root_net]

proc clock_trunk {name entry_net columns} {
  upvar 1 column_x column_x centre_x centre_x west_x west_x east_x east_x root_x root_x
  set entry [clock_buffer clk_${name}_trunk [expr {$root_x - 1.0}] $::middle_y $entry_net]
  set centre [clock_run clk_${name}_centre [expr {$root_x - 1.0}] $centre_x $entry]
  set west [clock_run clk_${name}_west $centre_x $west_x $centre]
  set east [clock_run clk_${name}_east $centre_x $east_x $centre]
  # The centre column's tap sits at the branch point, so a buffer stands in
  # for the branches that the other columns pass through; balancing adds
  # the rest of their wire delay.
  set centre_column [clock_buffer clk_${name}_centre_hold $centre_x $::middle_y $centre]
  set nets {}
  foreach column {0 1 2 3 4} branch [list $west $west $centre_column $east $east] \
    branch_x [list $west_x $west_x $centre_x $east_x $east_x] {
    if {$column in $columns} {
      lappend nets [clock_run clk_${name}_column_$column $branch_x [lindex $column_x $column] $branch]
    } else {
      lappend nets ""
    }
  }
  return $nets
}
set column_nets [clock_trunk registers $root {0 1 2 3 4}]
set partition_column_nets [clock_trunk partitions $root {0 2 3 4}]

# REGISTER TAPS
# A feed buffer in the middle channel, level with the band's registers,
# drives the wire to a tap buffer at their centre; the tree builder starts
# at the tap. With the feed at the column's centre, the route to a plain
# channel tap ran around the partition (59 fF, 188 ps at the fast corner),
# which the placement estimate that balancing reads doesn't show.
dict for {key terms} $sinks {
  lassign $key column band
  set x 0.0
  set y 0.0
  foreach iterm $terms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + [um $ix] / [llength $terms]}]
    set y [expr {$y + [um $iy] / [llength $terms]}]
  }
  # Kept on the band's rows, as a tap over a partition is legalized to its
  # nearest edge
  if {$column != 1} {
    switch $band {
      south { set y [expr {min($y, $::row_y(south) - 2.5)}] }
      north { set y [expr {max($y, $::row_y(north) + $::part_h + 2.5)}] }
      middle { set y $::middle_y }
    }
  }
  set column_net [lindex $column_nets $column]
  set feed [clock_buffer clk_feed_${column}_$band $x $::middle_y $column_net]
  set tap [clock_buffer clk_tap_${column}_$band $x $y $feed]
  foreach iterm $terms {
    $iterm disconnect
    $iterm connect $tap
  }
  dict set ::clock_taps clk_tap_${column}_$band [$tap getName]
  puts [format "clock_trunk: tap %s, %d sinks, at %.1f %.1f" clk_tap_${column}_$band [llength $terms] $x $y]
}

# PARTITION PINS
# South row pins face the middle channel and take a buffer at the
# partition trunk's column tap. North row pins sit on the north edge, so a feed crosses the north
# partition and a second buffer in the north strip drives the pin.
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set index [partition_index $inst]
  set column [lindex {0 2 3 4} [expr {$index % 4}]]
  set box [$iterm getBBox]
  set pin_x [um [$box xCenter]]
  set pin_y [um [$box yCenter]]
  set column_net [lindex $partition_column_nets $column]
  set name clk_part_$index
  if {$index < 4} {
    set net [clock_buffer $name $pin_x $::middle_y $column_net]
  } else {
    set feed [clock_buffer clk_feed_part_$index [lindex $column_x $column] $::middle_y $column_net]
    set net [clock_buffer $name $pin_x [expr {$pin_y + 2.5}] $feed]
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::clock_partition_drivers $name [$inst getName]
}

# SPACING
# The trunk, column and feed wires run up to 170 um without a repeater (a
# feed crosses a south partition to its tap), so their delay follows their
# wire capacitance, and at minimum spacing most of it was coupling to
# whichever signal the router put on the next track. In top run 8 the ECO
# routed the signal nets again on the same guides, and the three south
# feeds, whose own wires were unchanged, lost 7 to 10 fF of coupling
# (clk_feed_4_south_net 28.9 to 18.9 fF, 13.3 fF of it to one bank net
# beside it before): their taps came about 40 ps early and setup failed by
# 13.9 ps. Three times the minimum spacing keeps one free track on each side
# on M4 to M7, where these nets run. Widths stay at the minimum, since the
# deck rejects M4 widths that are an even multiple of it (M4.W.3), and the
# pins' layers (M1 to M3) keep the default rule for pin access. The tap
# nets are the tree builder's, and stay on its rule.
create_ndr -name clk_trunk_spacing -spacing {M1:M3 *1 M4:M7 *3 M8:M9 *1} -width *1
set trunk_rule [$::block findNonDefaultRule clk_trunk_spacing]
set spaced 0
foreach net $::clock_trunk_nets {
  if {[string match clk_tap_* [$net getName]]} {
    continue
  }
  $net setNonDefaultRule $trunk_rule
  incr spaced
}
puts "clock_trunk: $spaced trunk and feed nets at three times the minimum spacing on M4 to M7"

# TREE BUILDER
# Only the register taps and the clock nets behind gates are built; without
# the list, the trunk above would be buffered again. apb_pclk keeps the
# stock tree.
set tree_nets [dict values $::clock_taps]
lappend tree_nets apb_pclk
foreach inst [$::block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Leaf clusters are held to 16 flops within 30 um, for margin under the
# 60 ps clock slew limit at the slow corner. With the builder's defaults one
# leaf pin of top run 4 reached 68.7 ps at the typical corner.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $tree_nets]
global_connect
