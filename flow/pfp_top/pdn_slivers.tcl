# CHANNEL SLIVERS
# pdngen fills the 1.46 um channel between the east partitions' halo and the
# core edge with a VSS strap of M7's minimum width, and the M7-M8 via at its
# end misses the deck's enclosure rule (V7.M7.EN.1). The straps on either
# side carry the supply, so the sliver goes, with the vias that land on it.
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set sliver_width [expr {2 * [$m7 getWidth]}]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" ||
          min([$box getDX], [$box getDY]) >= $sliver_width} {
        continue
      }
      lappend doomed $box
      incr removed
      puts [format "pdn_slivers: %s M7 strap %.3f %.3f %.3f %.3f removed" [$net getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      foreach via [$swire getWires] {
        if {[$via isVia] && "M7" in [via_layers $via] &&
            [$via xMin] < [$box xMax] && [$via xMax] > [$box xMin] &&
            [$via yMin] < [$box yMax] && [$via yMax] > [$box yMin]} {
          lappend doomed $via
        }
      }
    }
    foreach box [lsort -unique $doomed] {
      odb::dbSBox_destroy $box
    }
  }
}
puts "pdn_slivers: $removed straps removed"
