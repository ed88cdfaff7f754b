# Insertion delay of the partition from the clock tree path arcs of its
# slow view, 0 without them
proc partition_insertion {} {
  set library [lsearch -inline $::env(SLOW_LIB_FILES) *pfp_part*]
  set text [read [set file [open $library]]]
  close $file
  set insertion 0.0
  foreach {match values} [regexp -all -inline {max_clock_tree_path;.*?values\s*\(([^)]*)\)} $text] {
    foreach value [regexp -all -inline {[-\d.]+} $values] {
      set insertion [expr {max($insertion, $value)}]
    }
  }
  return $insertion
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
# registers through its pin, at the slow corner
proc tap_arrivals {} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set driver [clock_driver_of [sta::sta_to_db_pin $pin]]
    if {$driver ne ""} {
      dict lappend sums $driver [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [dict create]
  dict for {driver values} $sums {
    dict set arrivals $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  dict for {driver partition} $::clock_partition_drivers {
    set pin [get_pins $partition/core_clk]
    dict set arrivals $driver [expr {[get_property $pin arrival_max_rise] + $::partition_insertion}]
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

