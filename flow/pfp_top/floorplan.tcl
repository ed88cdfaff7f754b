source $::env(TOP_FLOW)/geometry.tcl

# SCAN FLOPS
# The partition's swap, after the floorplan's first sizing so that each
# scan flop keeps the drive chosen for its flop
source $::env(REPO)/flow/scripts/scan_swap.tcl

# TSV KEEP-OUT
# Nothing may sit in the TSV field: no cell, no row and no metal on any layer.
# Its placement blockage is added after global placement (place_keepout.tcl).
lassign $::keepout x0 y0 x1 y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $::block $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# Rows stop 1 um short of its west and east sides. With rows up to the edge,
# a wire from the last cell ended 61 nm from the obstruction on M4 (one
# spacing violation after detailed routing).
set row_halo 1.0
set x0 [expr {$x0 - $row_halo}]
set x1 [expr {$x1 + $row_halo}]
foreach row [$::block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $y1] || [$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {([dbu $x0] - $row_x0) / $site_width}]
  set east_x [expr {$row_x1 - (($row_x1 - [dbu $x1]) / $site_width) * $site_width}]
  set east_sites [expr {($row_x1 - $east_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $::block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $::block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# HUB
# The top's logic but the input banks and the frame controller lives in the
# hub column between P0 and P1 (P4 and P5). Reset, registers and crossings
# take its south half, above the keep-out. The frame controller is left to
# placement, which puts it beside the banks that it answers in one clock. The merge and the output register take the north half, under
# the axis_ pins. A lane of 4 um stays free along the partitions for the
# repeaters of routes that cross them, which join no group.
set lane 4.0
set hub_x0 [expr {$::column_offset + $::part_w + $::env(TOP_HALO) + $lane}]
set hub_x1 [expr {2 * $::pitch + $::column_offset - $::env(TOP_HALO) - $lane}]
set hub_boxes [dict create \
  hub_south [core_grid_box $hub_x0 [expr {$y1 + $::env(TOP_HALO)}] $hub_x1 $::middle_y] \
  hub_north [core_grid_box $hub_x0 $::middle_y $hub_x1 [expr {$::die_h - $::core_y0}]]]
set hub_members [dict create \
  hub_south {^u_core_reset_sync/ ^u_apb_reset_sync/ ^u_reset_pipe/ ^u_apb_regs/
             ^u_settings_xfer/ ^u_status/ ^u_status_xfer/} \
  hub_north {^gen_fifo\[\d+\]\.u_fifo/ ^u_merge/ ^u_skid/}]

dict for {name box} $hub_boxes {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign $box bx0 by0 bx1 by1
  odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    foreach pattern [dict get $hub_members $name] {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no instance matches [dict get $hub_members $name] for $name"
  }
  puts "floorplan: $count instances in $name ([format {%.1f %.1f %.1f %.1f} {*}$box])"
}
