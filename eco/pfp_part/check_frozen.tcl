# Fails unless the ECO result (ECO_RESULT) keeps the outline, rows, pins,
# macros and hardened blocks, blockages, regions and power grid of its start
# (ECO_START) exactly.

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Every frozen item of a block as a dict of name and description
proc frozen_items {block} {
  set items [dict create]
  dict set items die [box [$block getDieArea]]
  dict set items core [box [$block getCoreArea]]
  foreach row [$block getRows] {
    dict set items "row [$row getName]" [list [box [$row getBBox]] [$row getOrient] [[$row getSite] getName]]
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] {*}[box $shape]]
      }
    }
    dict set items "pin [$bterm getName]" [lsort $shapes]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      dict set items "macro [$inst getName]" \
        [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [list {*}[box [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  }
  dict set items blockages [lsort $blockages]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    lappend obstructions [list [[[$obstruction getBBox] getTechLayer] getName] {*}[box [$obstruction getBBox]]]
  }
  dict set items obstructions [lsort $obstructions]
  foreach region [$block getRegions] {
    dict set items "region [$region getName]" [lsort [lmap boundary [$region getBoundaries] {box $boundary}]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set layer [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getBlockVia] getName]}]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend shapes [list $layer {*}[box $shape]]
      }
    }
    dict set items "grid [$net getName]" [lsort $shapes]
  }
  return $items
}

set start [frozen_items [open_block $::env(ECO_START)]]
set result [frozen_items [open_block $::env(ECO_RESULT)]]
set differences 0
dict for {name value} $start {
  if {![dict exists $result $name]} {
    puts "frozen: $name is missing from the result"
    incr differences
  } elseif {[dict get $result $name] ne $value} {
    puts "frozen: $name differs"
    incr differences
  }
}
dict for {name value} $result {
  if {![dict exists $start $name]} {
    puts "frozen: $name is new in the result"
    incr differences
  }
}
puts "frozen: [dict size $start] items compared, $differences differ"
if {$differences > 0} {
  error "frozen: $differences items of $::env(ECO_START) differ in $::env(ECO_RESULT)"
}
