# KIT LISTS
proc eco_read_kit {} {
  set kit $::env(ECO_KIT)
  set file [open $kit/banned_cells.txt]
  set ::eco_banned [dict create]
  foreach name [split [read $file] \n] {
    if {[string trim $name] ne ""} {
      dict set ::eco_banned [string trim $name] 1
    }
  }
  close $file
  set file [open $kit/dont_use.txt]
  set ::eco_dont_use [concat [string trim [read $file]] $::env(DONT_USE_CELLS)]
  close $file
  if {[dict size $::eco_banned] == 0} {
    error "eco: $kit/banned_cells.txt lists no cell"
  }
}

proc eco_allowed {master_name} {
  if {[dict exists $::eco_banned $master_name]} {
    return 0
  }
  foreach pattern $::eco_dont_use {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}

# Banned instances by library cell, as a dict
proc eco_banned_count {} {
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::eco_banned $name]} {
      dict incr count $name
    }
  }
  return $count
}

proc eco_require_no_banned {tag} {
  set count [eco_banned_count]
  set total 0
  dict for {name number} $count {
    puts [format "eco: %s, %5d %s" $tag $number $name]
    incr total $number
  }
  puts "eco: $tag, $total banned instances"
  if {$total > 0} {
    error "eco: $tag, $total instances of banned cells remain"
  }
}

# LISTS BETWEEN SESSIONS
# One name a line, as the incremental route writes them
source [file dirname $::env(ECO_SCRIPTS)]/../flow/scripts/incremental_route.tcl
interp alias {} eco_write_list {} incremental_route_write
interp alias {} eco_read_list {} incremental_route_read

# Signal nets on the pins of the named instances
proc eco_inst_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Master and location of every instance, to find what a step changed
proc eco_inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc eco_changed_insts {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

# LEGALIZATION
# Every instance outside the list is LOCKED while the placer runs, and gets
# its own status back afterwards, so that only the listed cells move.
proc eco_place_only {names} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $free $name]} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  source_env_var_if_exists ECO_PRE_PLACE_TCL
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  check_placement -verbose
}

# PARASITICS
# Extraction rewrites the routed wires in memory (the router's patches and
# about half the wire length were gone from a database written after it),
# so a session that extracts writes no database after it.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_KIT)/rcx_patterns.rules
  write_spef $spef
}

# Routed nets take the extracted parasitics, and nets without a wire
# (changed in an earlier session) are estimated from placement.
proc eco_read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      est::estimate_parasitic_net [get_nets [$net getName]]
      incr estimated
    }
  }
  puts "eco: $estimated nets without a wire estimated from placement"
}

proc eco_report {tag} {
  puts "eco: $tag"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    puts "eco: $tag, $corner setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: $tag, $slew slew, $capacitance capacitance violations"
  if {$slew + $capacitance > 0} {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
}

# LONG WIRES
# A routed wire keeps its extracted parasitics through repair, so repair
# can't see the slew that it gives and buffers only by its own estimate. A
# load still over the slew limit after repair gets a buffer halfway between
# its driver and itself. The buffer is made in odb, in the load's module,
# because insert_buffer crashed on the hierarchical top, and so this comes
# after the last repair of the session (EST-0104).
proc eco_split_slow_wires {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set report $::env(RESULTS_DIR)/eco_slew_violators.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  set split 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set load_inst [$load getInst]
    set prefix [string range [$load_inst getName] 0 [string last / [$load_inst getName]]]
    incr ::eco_wire_buffers
    set buffer [odb::dbInst_create $block $master ${prefix}eco_wire_$::eco_wire_buffers]
    set module [$load_inst getModule]
    if {$module ne [$block getTopModule]} {
      $module addInst $buffer
    }
    set buffer_net [odb::dbNet_create $block ${prefix}eco_wire_${::eco_wire_buffers}_net]
    $load disconnect
    $load connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  global_connect
  puts "eco: $split loads over the slew limit got a buffer halfway along their wire"
}
set ::eco_wire_buffers 0
