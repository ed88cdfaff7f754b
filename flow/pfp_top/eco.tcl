# ECO ON THE ROUTED TOP
# Routed wires differ from the global routes that the taps were balanced and
# repaired on. In sessions: ECO_STEP=extract extracts the routed top,
# ECO_STEP=clock evens out the clock taps on the extracted routes,
# ECO_STEP=clock_route routes the changed clock nets and extracts again,
# ECO_STEP=repair trims the clock by cell flavour and repairs slew, setup
# and hold against the routed clocks, ECO_STEP=route routes the changed
# nets again, and ECO_STEP=report reports the result and writes it as the
# stage's database. Repair stops (EST-0104) on cells that were moved
# or added in its own session while their nets keep extracted parasitics,
# hence the separate clock and repair sessions. When the report session
# finds a slew that cell flavour cannot mend, it repairs it with buffers
# and ends there; ECO_STEP=mend_route routes the changed nets again, and
# ECO_STEP=mend_report reports that result and writes
# it as the stage's database (eco_report.sh).
if {$::env(ECO_STEP) ni {extract clock clock_route repair route report mend_route mend_report}} {
  error "eco: unknown ECO_STEP $::env(ECO_STEP)"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
source $::env(TOP_FLOW)/placement_reach.tcl
source $::env(TOP_FLOW)/final_layer_rc.tcl
source $::env(TOP_FLOW)/eco_procs.tcl
source $::env(TOP_FLOW)/../scripts/incremental_route.tcl
source $::env(TOP_FLOW)/../scripts/flavour_swap.tcl
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]

# The stages set the platform's barred cells themselves. Scan flops may be
# sized like any other flop, as after the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# REPORT AND MEND
# The last stage's sessions (report, mend_route, mend_report) are in
# eco_report.tcl, which only that stage reads.
if {$::env(ECO_STEP) in {report mend_route mend_report}} {
  source $::env(TOP_FLOW)/eco_report.tcl
  exit
}

# ROUTE
# The changed nets get new global routes, and every net is routed again in
# detail, each unchanged net on its guides from the first route
# (ECO_KEEP_WIRES in eco.mk). A pin that the detailed router finds
# without an access point (DRT-1231) stops the session; the stage lists it
# in 5_5_eco_route.pins and runs the session again, with its net rerouted
# too (flow/pfp_top/Makefile).
if {$::env(ECO_STEP) eq "route"} {
  set nets [concat [incremental_route_read $::env(RESULTS_DIR)/5_5_eco_route.nets] \
    [incremental_route_pin_nets $::env(RESULTS_DIR)/5_5_eco_route.pins]]
  source $::env(PLATFORM_DIR)/fastroute.tcl
  incremental_route $nets [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1] $::env(ECO_KEEP_WIRES)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  # The routed database is written ahead of extraction, which drops the
  # router's patches. The last session reports on the extracted routes.
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_routed.odb
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  eco_extract after
  eco_report after
  eco_tap_arrivals
  exit
}

# CLOCK ROUTE
# The clock nets that the clock session changed are routed, every other net
# again on its first-route guides, and the top is extracted again, so that
# repair sees the routed clocks. In a first trial these nets were routed
# only with the repair's nets, by an incremental global route that gave
# them no guides, and a driver that had lost four buffers came out 47 ps
# earlier than its placement estimate (setup -38.3 ps after the route).
# Routed here, before repair, the drivers came within 3 ps of their
# estimates, 10.7 ps at most (top run 7). Keeping the other nets' wires
# instead left 210 spacing violations on M1 and M2 after the first pass.
if {$::env(ECO_STEP) eq "clock_route"} {
  set nets [concat [incremental_route_read $::env(RESULTS_DIR)/5_4_eco_clock.nets] \
    [incremental_route_pin_nets $::env(RESULTS_DIR)/5_4_eco_clock_route.pins]]
  source $::env(PLATFORM_DIR)/fastroute.tcl
  incremental_route $nets [list -output_drc $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1] $::env(ECO_KEEP_WIRES)
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock_routed.odb
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  eco_extract clocked
  eco_report clocked
  eco_tap_arrivals
  exit
}

# PARASITICS
# The placement estimate comes first, so that repair can estimate the nets
# that it changes, and the extracted values then replace it on every routed
# net. Without the estimate, repair timed its new nets without wire and put
# an HB1xp67 on a 44 fF route (-370.8 ps once routed).
# Extraction rewrites the routed wires in memory (the router's patches and
# about half the wire length were gone from a database written after it),
# so the routed top is extracted in a session of its own (ECO_STEP=extract)
# that writes no database, and the clock session reads its SPEF; the repair
# session reads the one that the clock route session extracted.
estimate_parasitics -placement
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  eco_extract before
  eco_report before
  exit
}
set spef [expr {$::env(ECO_STEP) eq "repair" ? "5_4_eco_clocked.spef" : "5_4_eco_before.spef"}]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
est::set_parasitics_src placement
eco_report $::env(ECO_STEP)

if {$::env(ECO_STEP) eq "clock"} {
  set arrivals [eco_tap_arrivals]
  remove_fillers
  set ::eco_changed_nets {}
  set before [incremental_route_state]

  # CLOCK TAPS
  # Every register tap and partition driver is brought to one arrival at the
  # slow corner: the earliest that every register tap can reach by dropping
  # delay buffers that the clock tree stage put ahead of it. Buffers are
  # dropped from the near end of those chains, or added after the driver, so
  # that the long feed nets keep their extracted parasitics. A buffer counts
  # at the delay of the trunk's own delay chains.
  set ::clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set ::clock_delay_count 0
  set step_delay [eco_chain_step]
  set removable [dict create]
  dict for {driver arrival} $arrivals {
    dict set removable $driver [expr {max(0, [llength [eco_chain_ahead $driver]] - 1)}]
  }
  set target [tcl::mathfunc::max {*}[lmap {driver arrival} $arrivals {
    expr {[string match clk_tap_* $driver] ? $arrival - [dict get $removable $driver] * $step_delay : 0.0}
  }]]
  puts [format "eco: target %.1f ps, %.1f ps a buffer" $target $step_delay]
  dict for {driver arrival} $arrivals {
    set count [expr {int(round(($target - $arrival) / $step_delay))}]
    if {$count > 0} {
      puts [format "eco: %-24s %6.1f ps, %d buffers added" $driver $arrival $count]
      eco_output_chain $driver $count
    } elseif {$count < 0} {
      set count [expr {min(-$count, [dict get $removable $driver])}]
      puts [format "eco: %-24s %6.1f ps, %d buffers removed" $driver $arrival $count]
      if {$count > 0} {
        eco_shorten_chain $driver $count
      }
    }
  }
  # CLOCK LEAVES
  # (eco_centre_leaf_drivers in eco_procs.tcl, ECO_CLOCK_PIN_SLEW in eco.mk)
  eco_centre_leaf_drivers $::env(ECO_CLOCK_PIN_SLEW)
  detailed_placement
  check_placement -verbose

  # The changed nets, with those of cells that legalization moved, lose
  # their wires, which still name pins of removed buffers (the extractor
  # crashes on them), and are listed for the clock route session
  lassign [incremental_route_changes $before] insts nets
  set nets [lsort -unique [concat $nets $::eco_changed_nets]]
  foreach name $nets {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $insts] instances changed, [llength $nets] nets to route again"
  incremental_route_write $::env(RESULTS_DIR)/5_4_eco_clock.nets $nets
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
  exit
}

# CLOCK TAPS AS ROUTED
# The clock trim evens out the routed taps by cell flavour, which changes no
# wire, and repair then works on the trimmed arrivals. What the repair
# session changes is found against the state after the trim.
eco_tap_arrivals
eco_clock_trim 5.0
# The swapped cells' nets keep their extracted wires, but repair stops on
# them (EST-0104) until the parasitics are read again
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
est::set_parasitics_src placement
eco_report trimmed
eco_tap_arrivals
set before [incremental_route_state]

# HOLD BUFFERS
# Hold was repaired before the taps took their routed arrivals, and the
# buffers of paths that no longer need them stayed (the 460 on partition
# outputs of top run 4 served 2 endpoints that missed without them). They
# are removed and hold is repaired anew on the routed clocks.
set hold_buffers [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]
puts "eco: [llength $hold_buffers] hold buffers removed"
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}
eco_report unbuffered

# REPAIR
# Slew first, with a wider margin than the placement stage's 20%: repaired
# on estimates, new bank routes came back at up to 430 ps once routed (limit
# 320) after the full reroute of top run 5. Then setup, keeping every
# buffer, with ECO_SETUP_MARGIN, then hold with the clock tree stage's
# margin. A repeater every 100 um as well (-max_wire_length) is no longer
# asked for: the unchanged nets now keep their routes, and in top run 9 that
# rule put 785 buffers on 760 nets, which went from their extracted wires to
# placement estimates. Setup read +9.6 ps after repair and -39.6 ps after
# the route, on a path through three of those buffers
# (u_settings_xfer/cfg_data[0] to u_part7), while the taps moved by 9 ps at
# most.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report repaired

# Legalization comes last, since repair stops on moved cells whose nets keep
# their extracted parasitics (EST-0104). The cells that drive clock nets are
# locked meanwhile, so that the clock keeps its routed arrivals: in a trial
# on top run 7, 11 of them moved and 313 clock nets were routed again, and
# three south taps came out 35 to 39 ps earlier.
set locked [eco_lock_clock_drivers]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The nets that this session changed, with those of the cells beside a
# changed one (incremental_route.tcl), go to the route session. Every other
# net keeps its wires, the clock nets with them: a full reroute of top run
# 6 moved the taps by up to 45 ps and cost 26 ps of setup after repair.
lassign [incremental_route_changes $before] insts nets
set nets [concat $nets [incremental_route_neighbour_nets $insts $::env(ECO_NEIGHBOUR_X) $::env(ECO_NEIGHBOUR_Y)]]
puts "eco: [llength $insts] instances changed, [llength [lsort -unique $nets]] nets to route again"
incremental_route_write $::env(RESULTS_DIR)/5_5_eco_route.insts $insts
incremental_route_write $::env(RESULTS_DIR)/5_5_eco_route.nets $nets
file delete $::env(RESULTS_DIR)/5_5_eco_route.pins
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
