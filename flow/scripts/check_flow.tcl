# CI checks of the globally placed partition: every endpoint constrained,
# every SDC object found, the macros legal and every supply connected. Each
# finding is printed, and the script exits with 1 if there is any.
# PART_STAGE_DB names the database, PART_CHECK_SDC the SDC under test and
# PFP_MODE its mode.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PART_STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::check_failures 0
proc check_fail {group message} {
  incr ::check_failures
  puts "FAIL $group: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(PFP_MODE)

# SDC OBJECTS
# Each query command is wrapped, so that a pattern that matches nothing
# counts as a finding instead of a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_unwrapped_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check_unwrapped_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      check_fail sdc "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(PART_CHECK_SDC)} message]} {
  check_fail sdc "reading $::env(PART_CHECK_SDC) failed: $message"
}
puts "sdc: read $::env(PART_CHECK_SDC) in mode $mode"

# CONSTRAINED ENDPOINTS
# In shift mode OpenSTA passes no edge through a clock gate whose SE is held
# at 1, so its registers read as unclocked: the endpoints are judged in func.
if {$mode eq "func"} {
  set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach error $errors {
    set objects [lrange $error 1 end]
    check_fail timing "[lindex $error 0] [join [lrange $objects 0 9] { }][expr {[llength $objects] > 10 ? { ...} : {}}]"
  }
  puts "timing: [llength $errors] check_setup findings"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  check_fail macro "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail macro "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    check_fail macro "$name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail macro "$name overlaps [$other getName]"
    }
  }

  # The signal pins must face the core, not the edge the macro stands on.
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  if {($pin_x - $centre_x) * ($core_centre_x - $centre_x) <= 0} {
    check_fail macro "$name has its pins toward the core edge"
  }
}
puts "macro: [llength $macros] macros checked"

# SUPPLIES
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check_fail supply "no net $net_name"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {"M6" ni $pin_layers} {
    check_fail supply "$net_name has no pin on M6"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        check_fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "supply: $unconnected supply pins off their nets"

# The placement is legalized in this session only, so that the grid check
# finds every cell on a rail.
detailed_placement
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    check_fail supply "check_power_grid on $net_name: $message"
  }
}

if {$::check_failures} {
  puts "CHECK FAILED: $::check_failures findings in mode $mode"
  exit 1
}
puts "CHECK PASSED in mode $mode"
