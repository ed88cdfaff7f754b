# LEGALIZER REACH
# Repeaters that the tree builder and repair put on routes over a partition
# can be 59 um from the nearest row, beyond the legalizer's default reach,
# and the stock steps call detailed_placement without arguments (DPL-0036).
# Every later call in this session gets the reach of the placement stage.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    stock_detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS) {*}$args
  }
}
