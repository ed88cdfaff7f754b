# Buffers from port buffering, repair and the tree join no group. Every
# ungrouped cell that lies inside a hub region joins that region's group, so
# that legalization keeps it in place instead of failing on it.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "regions: $joined cells joined [$region getName]"
}
