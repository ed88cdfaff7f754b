# REPORT AND MEND, THE LAST SESSIONS OF THE TOP'S ECO
# Sourced by eco.tcl, after its design and procedures are loaded, for
# ECO_STEP report, mend_route and mend_report (eco_report.sh runs them).
source $::env(TOP_FLOW)/eco_mend.tcl

# FINAL
# The routed top is reported on the SPEF that the route session extracted,
# and written as the stage's result. The clock is trimmed before repair
# (CLOCK TAPS AS ROUTED in eco.tcl), not here: trimmed after the route, with no
# repair after it, setup fell from -9.8 to -27.3 ps in a trial on top run 7
# (and from -23.9 to -27.4 ps on top run 6).
if {$::env(ECO_STEP) in {report mend_report}} {
  set spef [expr {$::env(ECO_STEP) eq "report" ? "5_4_eco_after.spef" : "5_4_eco_mended.spef"}]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
  est::set_parasitics_src placement
  eco_report [expr {$::env(ECO_STEP) eq "report" ? "routed" : "mended"}]
  # Setup that the route leaves short is mended by cell flavour alone
  # (flavour_swap.tcl). In a trial on top run 9 the route left -5.9 ps after
  # the repair had read +16.6 ps on estimates, one swap gave +16.0 ps, and
  # two bank pins came out of the route at 326 and 335 ps of slew (limit
  # 320).
  flavour_after_route $::env(ECO_SETUP_MARGIN)
  set over [eco_slew_violators]
  file delete $::env(RESULTS_DIR)/5_6_eco_mend.nets
  if {$::env(ECO_STEP) eq "report" && [llength $over]} {
    # SLEW THAT FLAVOUR CANNOT MEND
    # In that trial one of the two pins stayed at 324.0 ps with its driver
    # already SLVT: a net between two repeaters that the repair had placed
    # on either side of partition u_part5, 128 um apart, which the route
    # went round through the channel above it (217 um, 41 fF against 22 fF
    # on the placement estimate). Such a net gets a buffer half way along
    # its route (eco_mend_slew), the new cells are legalized with every
    # other cell locked, and the changed nets are routed again
    # (mend_route).
    # The swapped cells' nets keep their extracted wires, but an edit stops
    # on them (EST-0104) until the parasitics are read again
    remove_fillers
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$spef
    }
    est::set_parasitics_src placement
    set before [incremental_route_state]
    eco_mend_slew $over
    set locked {}
    lassign $before insts_before
    foreach inst [$::block getInsts] {
      if {[dict exists $insts_before [$inst getName]] &&
          [lindex [dict get $insts_before [$inst getName]] 0] eq [[$inst getMaster] getName] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    lassign [incremental_route_changes $before] insts nets
    puts "eco: mend, [llength $insts] instances changed, [llength $nets] nets to route again: $insts"
    eco_report mend
    if {[llength $nets] == 0} {
      puts "eco: no mend was possible; the slew at $over stays"
      filler_placement $::env(FILL_CELLS)
      global_connect
      eco_report final
      eco_tap_arrivals
      orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
      exit
    }
    incremental_route_write $::env(RESULTS_DIR)/5_6_eco_mend.nets $nets
    orfs_write_db $::env(RESULTS_DIR)/5_6_eco_mend.odb
    exit
  }
  eco_report final
  eco_tap_arrivals
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# MEND ROUTE
# The nets that the report session repaired get new global routes, every
# other net is routed again in detail on its guides, as in the route
# session (ECO_KEEP_WIRES), and the top is extracted for the mend_report
# session. With every other wire kept instead, the detailed router of a
# trial on top run 9 had 130 violations at 30% of its first pass, for
# three nets to route, and was stopped.
if {$::env(ECO_STEP) eq "mend_route"} {
  set nets [concat [incremental_route_read $::env(RESULTS_DIR)/5_6_eco_mend.nets] \
    [incremental_route_pin_nets $::env(RESULTS_DIR)/5_6_eco_mend_route.pins]]
  source $::env(PLATFORM_DIR)/fastroute.tcl
  incremental_route $nets [list -output_drc $::env(REPORTS_DIR)/5_6_eco_mend_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1] $::env(ECO_KEEP_WIRES)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_6_eco_mended.odb
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  eco_extract mended
  eco_report mended
  exit
}
