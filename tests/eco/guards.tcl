# GUARDS OF THE ECO SCRIPTS ON BAD INPUT
# Each guard of flow/scripts/flavour_swap.tcl and of the route-midpoint
# procedure of flow/pfp_top/eco_mend.tcl is fed one bad input, on which it
# must stop or refuse, and one good input, on which it must pass. Run by
# make eco-guards (scripts/checks.mk) with the installed ASAP7 platform.
set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]
set repo [file normalize $here/../..]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_verilog $here/tiny.v
link_design tiny
initialize_floorplan -die_area {0 0 60 60} -core_area {1.08 1.08 58.92 58.92} -site asap7sc7p5t
set ::block [ord::get_db_block]
set u1 [$::block findInst u1]
set u2 [$::block findInst u2]
$u1 setLocation 10000 10080
$u2 setLocation 50000 10080
$u1 setPlacementStatus PLACED
$u2 setPlacementStatus PLACED

set ::env(TOP_FLOW) $repo/flow/pfp_top
source $repo/flow/scripts/flavour_swap.tcl
source $repo/flow/pfp_top/eco_procs.tcl
source $repo/flow/pfp_top/eco_mend.tcl

set failures 0
proc expect_error {what pattern script} {
  if {[catch {uplevel 1 $script} message]} {
    if {[string match $pattern $message]} {
      puts "guards: PASS $what: stopped with \"$message\""
      return
    }
    puts "guards: FAIL $what: stopped with another message \"$message\""
  } else {
    puts "guards: FAIL $what: did not stop"
  }
  incr ::failures
}
proc expect_equal {what got want} {
  if {$got eq $want} {
    puts "guards: PASS $what: $got"
  } else {
    puts "guards: FAIL $what: got \"$got\", want \"$want\""
    incr ::failures
  }
}

# 1. flavour_after_route: a swap to another footprint stops the session,
# a swap to the SLVT twin passes and is counted
rename eco_setup_flavour eco_setup_flavour_real
proc eco_setup_flavour {margin rounds} {
  [$::block findInst u1] swapMaster [[ord::get_db] findMaster $::swap_to]
  return 1
}
set ::swap_to BUFx4_ASAP7_75t_R
expect_error "footprint guard, BUFx2 R to BUFx4 R" "*another footprint*" {flavour_after_route 5}
[$::block findInst u1] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::swap_to BUFx2_ASAP7_75t_SL
expect_equal "footprint guard, BUFx2 R to BUFx2 SL" [flavour_after_route 5] 1
[$::block findInst u1] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# 2. flavour_after_route: an added cell stops the session
proc eco_setup_flavour {margin rounds} {
  odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] extra
  return 0
}
expect_error "added-cell guard" "*was added after the route*" {flavour_after_route 5}
odb::dbInst_destroy [$::block findInst extra]
rename eco_setup_flavour ""
rename eco_setup_flavour_real eco_setup_flavour

# 3. eco_slew_violators: a line that is neither header nor violator stops
# it; a violator line gives its pin
rename report_check_types report_check_types_real
proc report_check_types {args} {
  puts "max slew\n\nPin                                    Limit    Slew   Slack\n------------------------------------------------------------"
  puts $::slew_line
}
set ::slew_line "u2/A                                 320.00  324.00   -4.00 (VIOLATED)"
expect_equal "slew report, violator line" [eco_slew_violators] u2/A
set ::slew_line "u2/A                                 320.00  324.00   -4.00 (VIOLATED) ?"
expect_error "slew report, unread line" "*unread line of the slew report*" {eco_slew_violators}
rename report_check_types ""
rename report_check_types_real report_check_types

# 4. eco_route_midpoint: a route round an obstacle, from u1's output up,
# across and down to u2's input (30 + 40 + 30 um), has its midpoint on the
# top leg; a chain with a gap gives none
set net [$::block findNet n1]
set layer [[[ord::get_db] getTech] findLayer M4]
lassign [[$u1 findITerm Y] getAvgXY] ok x1 y1
lassign [[$u2 findITerm A] getAvgXY] ok x2 y2
proc guide {net layer xl yl xh yh} {
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $xl $yl $xh $yh] 0
}
proc route_guides {net layer x1 y1 x2 y2 gap} {
  $net clearGuides
  guide $net $layer [expr {$x1 - 300}] [expr {$y1 - 300}] [expr {$x1 + 300}] [expr {$y1 + 30000}]
  guide $net $layer [expr {$x1 - 300}] [expr {$y1 + 29700 + $gap}] [expr {$x2 + 300}] [expr {$y1 + 30300 + $gap}]
  guide $net $layer [expr {$x2 - 300}] [expr {$y2 - 300}] [expr {$x2 + 300}] [expr {$y1 + 30000}]
}
route_guides $net $layer $x1 $y1 $x2 $y2 0
set middle [eco_route_midpoint $net]
lassign $middle mx my length
set want_x [expr {($x1 + $x2) / 2000.0}]
set want_y [expr {$y1 / 1000.0 + 30}]
set want_length [expr {60 + ($x2 - $x1) / 1000.0}]
expect_equal "route midpoint, detour ($mx $my, $length um; want $want_x $want_y, $want_length um)" \
  [expr {abs($mx - $want_x) < 1 && abs($my - $want_y) < 1 && abs($length - $want_length) < 1}] 1
route_guides $net $layer $x1 $y1 $x2 $y2 5000
expect_equal "route midpoint, broken chain" [eco_route_midpoint $net] {}

if {$failures} {
  puts "guards: $failures FAILED"
  exit 1
}
puts "guards: all passed"
