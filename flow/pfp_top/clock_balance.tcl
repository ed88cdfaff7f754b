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

source $::env(TOP_FLOW)/clock_procs.tcl

proc clock_arrivals {parasitics} {
  if {$parasitics eq "global_routing"} {
    global_route -allow_congestion
  }
  estimate_parasitics -$parasitics
  return [tap_arrivals]
}

set ::clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set ::clock_delay_count 0
set ::partition_insertion [partition_insertion]
set ::partition_insertion_early [partition_insertion 1]
set ::clock_balanced [dict merge [dict create {*}[concat {*}[lmap {name net} $::clock_taps {list $name 1}]]] \
  $::clock_partition_drivers]
puts [format "clock_balance: partition insertion %.1f ps" $::partition_insertion]

# SHARED DELAY
# What the earliest register tap and the earliest partition lack goes
# ahead of their trunk, rounded down to whole buffers so as not to
# overshoot. A buffer counts at its library delay driving its twin.
set step_delay [buffer_step_delay]
puts [format "clock_balance: %.1f ps a buffer from the library" $step_delay]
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
# the library's delay a buffer, the later ones the delay that the buffers
# gave. A driver gets a buffer only for three quarters of its delay or
# more (the 0.25 below), because the rounds only add buffers, so an
# overshoot would stay.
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
