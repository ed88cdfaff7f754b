source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_repair.odb
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL
set block [ord::get_db_block]

set insts [lsort -unique [concat [eco_read_list $::env(RESULTS_DIR)/1_swap.insts] \
  [eco_read_list $::env(RESULTS_DIR)/3_repair.insts]]]
set nets [concat [eco_read_list $::env(RESULTS_DIR)/2_place.nets] \
  [eco_read_list $::env(RESULTS_DIR)/3_repair.nets] [eco_inst_nets $insts]]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend nets [$net getName]
  }
}
set nets [lsort -unique $nets]

# ECO_ROUTE_MODE incremental routes only the changed nets again, and full
# every signal net, from a fresh global route. On the partition the
# incremental route stopped in its third pass (DRT-1231, a pin without
# access point) on a kept scan net that it had ripped up next to a new
# cell, with pin_access run first too, and a full route started in the same
# session after that stopped improving at 290 violations. So a failed
# incremental route ends the stage.
set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_4_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
source $::env(PLATFORM_DIR)/fastroute.tcl

if {$::env(ECO_ROUTE_MODE) eq "incremental"} {
  # The changed cells are set down where they stand, inside the incremental
  # session, so that the global router takes their nets as changed. Every
  # other net keeps its guides until detailed routing.
  global_route -start_incremental
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setLocation {*}[$inst getLocation]
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The detailed router reroutes every net that has a guide, so the nets
  # that keep their wires lose their guides.
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -sorted $nets [$net getName]] < 0} {
      $net clearGuides
      incr kept
    }
  }
  puts "eco: [llength $nets] nets to route, $kept keep their wires"
  if {[catch {detailed_route {*}$drt_args} message]} {
    error "eco: incremental detailed route stopped ($message), route with ECO_ROUTE_MODE=full"
  }
} elseif {$::env(ECO_ROUTE_MODE) eq "full"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets changed, every signal net routed again"
  set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_4_congestion.rpt {*}$grt_args
  detailed_route {*}$drt_args
} else {
  error "eco: unknown ECO_ROUTE_MODE $::env(ECO_ROUTE_MODE)"
}

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/4_route.odb
