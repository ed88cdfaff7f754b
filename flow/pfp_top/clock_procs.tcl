# Insertion delay of the partition from the clock tree path arcs of one of
# its views: the slow view's latest by default, the fast view's earliest
# with early set. 0 without them.
proc partition_insertion {{early 0}} {
  if {$early} {
    set library [lsearch -inline $::env(FAST_LIB_FILES) *pfp_part*]
    set arc min_clock_tree_path
  } else {
    set library [lsearch -inline $::env(SLOW_LIB_FILES) *pfp_part*]
    set arc max_clock_tree_path
  }
  set text [read [set file [open $library]]]
  close $file
  set values_found {}
  foreach {match values} [regexp -all -inline "$arc;.*?values\\s*\\((\[^)\]*)\\)" $text] {
    lappend values_found {*}[regexp -all -inline {[-\d.]+} $values]
  }
  if {![llength $values_found]} {
    return 0.0
  }
  return [expr {$early ? [tcl::mathfunc::min {*}$values_found] : [tcl::mathfunc::max {*}$values_found]}]
}

# The tap or partition driver above a register's clock pin
proc clock_driver_of {iterm} {
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[dict exists $::clock_balanced $name]} {
      return $name
    }
    set iterm ""
    foreach input {A CLK} {
      set candidate [[$driver getInst] findITerm $input]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Mean clock arrival of each tap's registers, and of each partition's
# registers through its pin: the latest (slow corner) by default, the
# earliest (fast corner) with early set
proc tap_arrivals {{early 0}} {
  if {$early} {
    set property arrival_min_rise
    set insertion $::partition_insertion_early
  } else {
    set property arrival_max_rise
    set insertion $::partition_insertion
  }
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set driver [clock_driver_of [sta::sta_to_db_pin $pin]]
    if {$driver ne ""} {
      dict lappend sums $driver [get_property $pin $property]
    }
  }
  set arrivals [dict create]
  dict for {driver values} $sums {
    dict set arrivals $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  dict for {driver partition} $::clock_partition_drivers {
    set pin [get_pins $partition/core_clk]
    dict set arrivals $driver [expr {[get_property $pin $property] + $insertion}]
  }
  return $arrivals
}

# Buffers between a driver and its input net, placed on the driver
proc delay_chain {name count {prefix clk_delay}} {
  set inst [$::block findInst $name]
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    incr ::clock_delay_count
    set buffer [odb::dbInst_create $::block $::clock_buffer ${prefix}_$::clock_delay_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${prefix}_${::clock_delay_count}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $input connect $net
}


# Slow delay of one clock buffer driving its twin, as the delay chains
# stand: three buffers stacked at the clock pin, the first fed by the pin's
# net and the last as the load, timed on the placement estimate and removed
proc buffer_step_delay {} {
  set port [$::block findBTerm core_clk]
  set net [$port getNet]
  set pin_box [$port getBBox]
  set x [expr {min([$pin_box xMin], [[$::block getCoreArea] xMax] - [$::clock_buffer getWidth])}]
  set y [$pin_box yMin]
  set probe {}
  for {set step 0} {$step < 3} {incr step} {
    set buffer [odb::dbInst_create $::block $::clock_buffer clk_step_probe_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block clk_step_probe_${step}_net]
    [$buffer findITerm Y] connect $net
    lappend probe $buffer $net
  }
  estimate_parasitics -placement
  set delay [expr {[get_property [get_pins clk_step_probe_1/Y] arrival_max_rise] -
                   [get_property [get_pins clk_step_probe_0/Y] arrival_max_rise]}]
  foreach {buffer net} $probe {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return $delay
}
