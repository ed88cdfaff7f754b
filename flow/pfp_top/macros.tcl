source $::env(TOP_FLOW)/geometry.tcl

# PARTITIONS
# All eight copies stay R0, so the pixel pins of the north row face the middle
# channel and the count pins of both rows face north. The rows around each
# copy are cut by MACRO_ROWS_HALO at the tap step, which keeps cells clear of its pins.
foreach inst [partitions] {
  set index [partition_index $inst]
  lassign [partition_origin $index] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at %.3f %.3f" [$inst getName] $x $y]
}
