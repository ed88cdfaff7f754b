source $::env(TOP_FLOW)/clock_procs.tcl

# Extracted parasitics of the routed wires, for both corners
proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
}

# Registers that an input port reaches or that reach an output port
proc eco_port_registers {} {
  set registers {}
  foreach port [get_ports -filter "direction == input" {pix_* axis_*}] {
    lappend registers {*}[get_fanout -from $port -flat -endpoints_only -only_cells]
  }
  foreach port [get_ports -filter "direction == output" {axis_*}] {
    lappend registers {*}[get_fanin -to $port -flat -startpoints_only -only_cells]
  }
  return [lsort -unique [lmap cell $registers {get_full_name $cell}]]
}

# Slack, slew and the spread of the port registers' clock arrival. Arrivals
# are the latest (slow) and earliest (fast) over the loaded corners.
proc eco_report {tag} {
  puts "eco: $tag"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: $tag, [sta::max_slew_violation_count] slew violations"
  eco_report_clock_pin_slew $tag
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    foreach register [eco_port_registers] {
      lappend arrivals [get_property [get_pins $register/CLK] $property]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
    puts [format "eco: %s, %d port registers at %s, mean %.1f ps, %.1f ps from the mean at most" \
      $tag [llength $arrivals] $corner $mean $spread]
  }
}

# Clock taps and partition drivers by name, as clock_trunk.tcl made them
proc eco_tap_arrivals {} {
  set ::clock_balanced [dict create]
  set ::clock_partition_drivers [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_tap_[0-9]+_[a-z_]+$} $name]} {
      dict set ::clock_balanced $name 1
    } elseif {[regexp {^clk_part_([0-9]+)$} $name -> index]} {
      set partition [$::block findInst u_part$index]
      if {$partition eq "NULL" || ![[$partition getMaster] isBlock]} {
        error "eco: $name has no partition u_part$index"
      }
      dict set ::clock_partition_drivers $name u_part$index
      dict set ::clock_balanced $name 1
    }
  }
  set ::partition_insertion [partition_insertion]
  set ::partition_insertion_early [partition_insertion 1]
  set arrivals [tap_arrivals]
  dict for {driver arrival} [lsort -stride 2 -index 1 -real $arrivals] {
    puts [format "eco: %-24s %6.1f ps" $driver $arrival]
  }
  return $arrivals
}

# Buffers between a driver and its output net, placed on the driver. The
# new nets and the driver's old output net, a few microns long, are listed
# in ::eco_changed_nets to be estimated from placement.
proc eco_output_chain {driver count} {
  set inst [$::block findInst $driver]
  set output [$inst findITerm Y]
  set load_net [$output getNet]
  $inst setDoNotTouch 0
  $output disconnect
  lassign [$inst getLocation] x y
  set net [odb::dbNet_create $::block ${driver}_eco_net]
  $net setSigType CLOCK
  $output connect $net
  set nets [list $net $load_net]
  for {set step 1} {$step <= $count} {incr step} {
    incr ::clock_delay_count
    set buffer [odb::dbInst_create $::block $::clock_buffer clk_eco_delay_$::clock_delay_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$step < $count} {
      set net [odb::dbNet_create $::block clk_eco_delay_${::clock_delay_count}_net]
      $net setSigType CLOCK
      lappend nets $net
    } else {
      set net $load_net
    }
    [$buffer findITerm Y] connect $net
  }
  $inst setDoNotTouch 1
  foreach net $nets {
    lappend ::eco_changed_nets [$net getName]
  }
}

# Slow delay of one clock buffer driving the next, the median over the
# clock tree stage's delay chains
proc eco_chain_step {} {
  set steps {}
  foreach inst [$::block getInsts] {
    if {![string match clk_delay_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set input [get_pins [[$driver getInst] getName]/Y]
    lappend steps [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  }
  if {[llength $steps] == 0} {
    error "eco: no delay chain to measure a buffer's delay on"
  }
  return [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
}

# The clock tree stage's delay buffers ahead of a driver, nearest first. The
# last of them is fed by the long feed net and is never removed.
proc eco_chain_ahead {driver} {
  set chain {}
  set inst [$::block findInst $driver]
  while {1} {
    set net [[$inst findITerm A] getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$source getInst]
    if {![string match clk_delay_* [$inst getName]]} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

# Remove the nearest buffers of that chain
proc eco_shorten_chain {driver count} {
  set inst [$::block findInst $driver]
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  foreach buffer [lrange [eco_chain_ahead $driver] 0 [expr {$count - 1}]] {
    set output_net [$input getNet]
    set input_net [[$buffer findITerm A] getNet]
    $buffer setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $input connect $input_net
  }
  $inst setDoNotTouch 1
  lappend ::eco_changed_nets [[$input getNet] getName]
}

# A driver's own clock buffers: its delay chain ahead, itself, and the ECO
# chain after it
proc eco_driver_buffers {driver} {
  set inst [$::block findInst $driver]
  set buffers [concat [eco_chain_ahead $driver] [list $inst]]
  while {1} {
    set net [[$inst findITerm Y] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? "" : [$iterm getInst]}
    }] ""]
    if {[llength $loads] != 1 || ![string match clk_eco_delay_* [[lindex $loads 0] getName]]} {
      break
    }
    set inst [lindex $loads 0]
    lappend buffers $inst
  }
  return $buffers
}

# Clock trim on routed wires, at both corners: a buffer of a driver that is
# off both corners' targets in the same direction, by more than the
# tolerance at either, changes flavour, RVT to arrive later and SLVT to
# arrive earlier than the tree's LVT. A driver that is early at one corner
# and late at the other is left alone, since a flavour moves both the same
# way. The cells share one layout, so no wire moves. Each round changes at
# most one buffer a driver, so the rounds end after as many as the longest
# driver chain holds.
proc eco_clock_trim {tolerance} {
  set later [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set earlier [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set rounds 0
  foreach driver [dict keys [tap_arrivals]] {
    set rounds [expr {max($rounds, [llength [eco_driver_buffers $driver]])}]
  }
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set late [tap_arrivals]
    set early [tap_arrivals 1]
    set target_late [eco_median_tap $late]
    set target_early [eco_median_tap $early]
    set swapped 0
    dict for {driver arrival} $late {
      set gap_late [expr {$target_late - $arrival}]
      set gap_early [expr {$target_early - [dict get $early $driver]}]
      if {max(abs($gap_late), abs($gap_early)) <= $tolerance || $gap_late * $gap_early <= 0} {
        continue
      }
      set master [expr {$gap_late > 0 ? $later : $earlier}]
      foreach inst [eco_driver_buffers $driver] {
        if {[[$inst getMaster] getName] eq $::env(CTS_BUF_LIST)} {
          $inst setDoNotTouch 0
          $inst swapMaster $master
          $inst setDoNotTouch 1
          incr swapped
          break
        }
      }
    }
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts "eco: clock trim, $swaps buffers changed flavour in at most $rounds rounds"
}

# Median arrival of the register taps
proc eco_median_tap {arrivals} {
  set taps [lsort -real [lmap {driver arrival} $arrivals {
    expr {[string match clk_tap_* $driver] ? $arrival : [continue]}
  }]]
  return [lindex $taps [expr {[llength $taps] / 2}]]
}

# Cells that drive a clock net, set LOCKED; returns those that were PLACED
proc eco_lock_clock_drivers {} {
  set locked {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  puts "eco: [llength $locked] clock drivers locked"
  return $locked
}


# CLOCK LEAVES
# Register clock pins over the limit at the slow corner, worst first, as
# {pin slew net} in ps
proc eco_clock_pin_slews {limit} {
  set rows {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend rows [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  return [lsort -real -decreasing -index 1 $rows]
}

# The worst register clock pin at the slow corner, in the stage's log
proc eco_report_clock_pin_slew {tag} {
  set worst [lindex [eco_clock_pin_slews 0.0] 0]
  puts [format "eco: %s, worst clock pin slew %.1f ps at the slow corner, %s" $tag [lindex $worst 1] [lindex $worst 0]]
}

# A leaf driver whose register clock pins reach the limit at the slow corner
# moves to the centre of its pins' bounding box, and legalization then
# places it. The tree builder clusters the sinks within
# -sink_clustering_max_diameter, but leaves some clusters with a far sink:
# in top run 9, two FIFO registers 50 um from their leaf driver read 63.3 ps
# at the slow corner and 58.6 ps at the typical one, where sign-off's limit
# is 60 ps, while no other clock pin was over 48 ps. Returns the moved
# drivers.
proc eco_centre_leaf_drivers {limit} {
  set moved {}
  set nets [lsort -unique [lmap row [eco_clock_pin_slews $limit] {lindex $row 2}]]
  foreach name $nets {
    set net [$::block findNet $name]
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "eco: [[$iterm getInst] getName] on $name has no pin shape"
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || [$driver getPlacementStatus] ni {PLACED LOCKED}} {
      error "eco: clock net $name has no movable driver"
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [[$driver getMaster] getWidth] / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [[$driver getMaster] getHeight] / 2}]
    lassign [$driver getLocation] x0 y0
    puts [format "eco: %s (%s, %d pins) from %.1f %.1f to %.1f %.1f um" [$driver getName] $name \
      [llength $xs] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $driver setPlacementStatus PLACED
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    lappend moved [$driver getName]
  }
  puts "eco: [llength $moved] clock leaf drivers moved to their pins' centre"
  return $moved
}
