source $::env(TOP_FLOW)/placement_reach.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7. M5's values (19 ohm/um) keep the tree builder from adding
# levels for resistance that the routed tree doesn't have.
set_wire_rc -clock -layer M5

# HUB REGIONS
# The regions keep the hub's logic together through global placement and
# have done their work once it is legal. They are removed here, because the
# legalizer after the tree would move every new buffer that lands in a
# region out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "pre_cts: region [$region getName] removed"
  odb::dbRegion_destroy $region
}

source $::env(TOP_FLOW)/clock_trunk.tcl
