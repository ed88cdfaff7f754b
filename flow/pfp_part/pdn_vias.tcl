# M4 PAD HEIGHTS
# The macros' supply bars are 96 nm tall on M4, and pdngen pads each M4-M5
# via to the full bar. The deck rejects M4 that is an even multiple of the
# minimum width tall (M4.W.3), and the macros' GDS holds no bars to merge
# with, so the pads are cut back to the cut rows with no vertical
# enclosure.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
foreach via [$block getVias] {
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    continue
  }
  set rows [$params getNumCutRows]
  set cut_rows_height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
  set pad_height [expr {$cut_rows_height + 2 * [$params getYBottomEnclosure]}]
  if {$pad_height % (2 * $m4_width) != 0} {
    continue
  }
  $params setYBottomEnclosure 0
  $via setViaParams $params
  puts [format "pdn_vias: %s M4 pad %d -> %d nm" [$via getName] $pad_height $cut_rows_height]
}
