# Power grid of the partition: M1 and M2 rails under the rows, M5 and M6
# straps, supply pins on M6 for the top's M7 straps. The macros' supply pins
# are horizontal M4 bars, joined to the M5 straps that cross them.

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAP OFFSET
# Every M5 pair stands at least 1 um from the vertical edges of the macros.
# A pair over the M4 pin column of a row buffer left its outputs with no
# way out (DRT-0255).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set strap_offset 0.300
set pair_width [expr {2 * 0.12 + 0.072}]
for {set step 0} {$step < 56} {incr step} {
  set clear 1
  foreach edge $macro_edges {
    set position [expr {fmod($edge - $core_x - $strap_offset, 5.4)}]
    if {$position < 0} {
      set position [expr {$position + 5.4}]
    }
    if {$position < $pair_width + 1.0 || $position > 5.4 - 1.0} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
  set strap_offset [expr {$strap_offset + 0.096}]
}
if {!$clear} {
  error "pdn.tcl: no M5 strap offset clears the macro edges"
}
puts [format "pdn: M5 straps at offset %.3f um" $strap_offset]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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
