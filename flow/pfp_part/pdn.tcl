# Power grid of the partition: M1 and M2 rails under the rows, M5 and M6
# straps, supply pins on M6 for the top's M7 straps. The macros' supply pins
# are horizontal M4 bars, joined to the M5 straps that cross them.

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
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
