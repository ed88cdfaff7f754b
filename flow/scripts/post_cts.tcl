# MACRO CLOCK PINS
# Each macro gets a buffer of its own, fed from the net that feeds the
# nearest leaf buffer of the register tree, so that its clock arrives with
# the registers'. A leaf net itself is not used: a macro clock pin is 25 fF,
# as much as a whole leaf cluster of flops.
proc clock_root_distance {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return -1
    }
    if {[llength [$net getBTerms]]} {
      return $depth
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return -1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [clock_root_distance [$inst findITerm A]] >= 0} {
    lappend leaf_buffers $inst
  }
}
if {![llength $leaf_buffers]} {
  error "post_cts: no leaf buffer of the register tree"
}

set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst mterm net
  dict lappend macro_pins $inst $mterm
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {inst mterms} $macro_pins {
  set pin_box [[$inst findITerm [[lindex $mterms 0] getName]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  # The buffer stands beside the pin, on the logic side of the macro.
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {$x + 2 * $dbu}]
  } else {
    set buffer_x [expr {$x - 2 * $dbu}]
  }
  set buffer_name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach mterm $mterms {
    [$inst findITerm [$mterm getName]] connect $net
  }
  puts [format "post_cts: %s clocked by %s from %s, %.1f um from leaf %s" [$inst getName] \
    $buffer_name [$feed getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which exists only now,
# so the SDC is read again before timing is repaired. ORFS has unset
# SDC_FILE by this step, hence PART_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
source $::env(PART_FLOW_SCRIPTS)/connect_supplies.tcl
estimate_parasitics -placement
