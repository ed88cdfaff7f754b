# CLOCK BALANCE
# The leaves under each register tap differ in depth and the taps in their
# distance from the trunk, and the tree builder doesn't balance nets that
# it builds one by one. Each register tap and each partition pin gets a
# chain of clock buffers ahead of its driver until its registers arrive with
# the latest: a tap by the mean arrival of its registers, a partition by its
# pin's arrival plus the insertion delay of its Liberty view. Arrivals are
# read at the slow corner, first on the placement estimate and at the end on
# global routes: the feeds over the partitions route slower than estimated,
# and balanced on the estimate alone, the strip taps arrived up to 148 ps
# after the middle channel's at global route.
source $::env(TOP_FLOW)/geometry.tcl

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

proc clock_arrivals {parasitics} {
  if {$parasitics eq "global_routing"} {
    global_route -allow_congestion
  }
  estimate_parasitics -$parasitics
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
proc delay_chain {name count} {
  set inst [$::block findInst $name]
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    incr ::clock_delay_count
    set buffer [odb::dbInst_create $::block $::clock_buffer clk_delay_$::clock_delay_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block clk_delay_${::clock_delay_count}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $input connect $net
}

set ::clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set ::clock_delay_count 0
set ::partition_insertion [partition_insertion]
set ::clock_balanced [dict merge [dict create {*}[concat {*}[lmap {name net} $::clock_taps {list $name 1}]]] \
  $::clock_partition_drivers]
puts [format "clock_balance: partition insertion %.1f ps" $::partition_insertion]

# SHARED DELAY
# What the earliest register tap and the earliest partition lack goes
# ahead of their trunk, counted at 30 ps a buffer so as not to overshoot.
set step_delay 30.0
set arrivals [clock_arrivals placement]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach {trunk pattern} {registers clk_tap_* partitions clk_part_*} {
  set lack [tcl::mathfunc::min {*}[lmap {driver arrival} $arrivals {
    expr {[string match $pattern $driver] ? $target - $arrival : 1e9}
  }]]
  set count [expr {int($lack / $step_delay)}]
  puts [format "clock_balance: %s trunk %.1f ps early, %d buffers" $trunk $lack $count]
  if {$count > 0} {
    delay_chain clk_${trunk}_trunk $count
  }
}

# EACH TAP
# Three rounds on the estimate and two on global routes: the first takes
# 30 ps a buffer, the later ones the delay that the buffers gave.
# The stage has dropped the floorplan's layer settings.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set added [dict create]
for {set round 1} {$round <= 5} {incr round} {
  set parasitics [expr {$round <= 3 ? "placement" : "global_routing"}]
  set arrivals [clock_arrivals $parasitics]
  if {$round > 1 && $round != 4} {
    set gained 0.0
    set buffers 0
    dict for {driver count} $last_added {
      set gained [expr {$gained + [dict get $arrivals $driver] - [dict get $last_arrivals $driver]}]
      incr buffers $count
    }
    if {$buffers > 0 && $gained > 0} {
      set step_delay [expr {$gained / $buffers}]
    }
  }
  # The registers set the target. A partition that arrives later stays so,
  # as delaying every register tap after it costs more than its registers
  # being clocked late.
  set target [tcl::mathfunc::max {*}[lmap {driver arrival} $arrivals {
    expr {[string match clk_tap_* $driver] ? $arrival : 0.0}
  }]]
  set last_added [dict create]
  dict for {driver arrival} [lsort -stride 2 -index 1 -real $arrivals] {
    set count [expr {int(round(($target - $arrival) / $step_delay - 0.25))}]
    puts [format "clock_balance: round %d %-22s %6.1f ps, %d buffers (%s)" $round $driver $arrival $count $parasitics]
    if {$count > 0} {
      delay_chain $driver $count
      dict set last_added $driver $count
      dict incr added $driver $count
    }
  }
  set last_arrivals $arrivals
  puts [format "clock_balance: round %d target %.1f ps, %.1f ps a buffer" $round $target $step_delay]
  if {[dict size $last_added] == 0} {
    if {$round >= 3} {
      break
    }
    set round 3
  }
}
set arrivals [clock_arrivals global_routing]

dict for {driver arrival} $arrivals {
  puts [format "clock_balance: %-22s %6.1f ps after %d buffers" $driver $arrival \
    [expr {[dict exists $added $driver] ? [dict get $added $driver] : 0}]]
}
global_connect

# Timing repair cloned a tap buffer and moved half its registers off the
# balanced tap, so the trunks, taps and chains are left alone from here on.
# global_connect skips cells that may not be touched, so they are connected
# first.
foreach inst [$::block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
