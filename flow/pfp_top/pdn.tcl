source $::env(TOP_FLOW)/geometry.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid stays out of the keep-out through its obstructions. M9 straps run
# along its west and east sides and an M8 pair along its top, so the straps
# cut by it end on a ring.
lassign $::keepout keep_x0 keep_y0 keep_x1 keep_y1
set ring_width 1.6
set ring_gap 1.0
set ring_pair [expr {2 * $ring_width + $ring_gap}]

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Over the partitions M7 lands on their M6 supply pins. Its pitch leaves
# most of M7 to the pixel streams of the north row.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 mesh under the bumps, 8 um a rail
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Ring around the keep-out
add_pdn_stripe -grid top -layer M9 -width $ring_width -spacing $ring_gap -pitch $::die_w \
  -offset [expr {$keep_x0 - $::core_x0 - $ring_gap - $ring_pair}] -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width $ring_width -spacing $ring_gap -pitch $::die_w \
  -offset [expr {$keep_x1 - $::core_x0 + $ring_gap}] -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width $ring_width -spacing $ring_gap -pitch $::die_h \
  -offset [expr {$keep_y1 - $::core_y0 + $ring_gap}] -number_of_straps 1

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays above M6 break the cut spacing of the DRC deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -macro -cells pfp_part -voltage_domains CORE \
  -halo [lrepeat 4 $::env(TOP_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
