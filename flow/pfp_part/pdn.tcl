# Power grid of the partition: M1 and M2 rails under the rows, M5 and M6
# straps, supply pins on M6 for the top's M7 straps. The macros' supply pins
# are horizontal M4 bars, joined to the M5 straps that cross them.

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAP OFFSET
# The M5 pairs stand 2.64 um apart, so that each register file has three
# pairs over it and each row buffer six: with one pair over a register
# file, its whole current came through five M5-M6 vias and the partition
# dropped 1.24%. The offset keeps every pair clear of the macros' M4 pin
# columns and of the row ends beside them, where a pair would be half on
# the rails.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 2.64
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# Pin edges: the vertical macro edge nearest the mean of its signal pins
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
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
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    lappend pin_edges [expr {[$box xMin] / double($dbu)}]
  } else {
    lappend pin_edges [expr {[$box xMax] / double($dbu)}]
  }
}

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    set x [expr {$x / double($dbu)}]
    if {$x > $core_x + 0.01 && $x < $core_urx - 0.01 && [lsearch -exact $row_ends $x] < 0} {
      lappend row_ends $x
    }
  }
}

set strap_offset -1
set best_clearance 0.5
for {set step 0} {$step * 0.024 < $strap_pitch} {incr step} {
  set offset [expr {$step * 0.024}]
  set clearance 1e9
  for {set x [expr {$core_x + $offset}]} {$x + $pair_width <= $core_urx} {set x [expr {$x + $strap_pitch}]} {
    foreach edge $row_ends {
      if {$edge > $x - 0.05 && $edge < $x + $pair_width + 0.05} {
        set clearance -1
      }
    }
    foreach edge $pin_edges {
      set clearance [expr {min($clearance, max($edge - $x - $pair_width, $x - $edge))}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set strap_offset $offset
  }
}
if {$strap_offset < 0} {
  error "pdn.tcl: no M5 strap offset clears the macro pins and row ends"
}
puts [format "pdn: M5 straps at offset %.3f um, %.3f um from the nearest macro pin edge" \
  $strap_offset $best_clearance]

# CORE GRID
# M6 every 2.7 um: each M6 crossing is a via from the supply pins into M5.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# One grid for each macro master in the netlist. The rails stop 2 um short
# of a macro, the width of the row halo around it.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach master [lsort $macro_masters] {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid macro_$master -layers {M4 M5}
}
