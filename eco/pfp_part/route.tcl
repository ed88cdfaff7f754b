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

# ECO_ROUTE_MODE incremental gives new global routes only to the changed
# nets, with the nets of the cells beside a changed one, and routes every
# other net again on its guides from the first route, or keeps its wires
# with ECO_KEEP_WIRES=1 (flow/scripts/incremental_route.tcl); full routes
# every signal net from a fresh global route, which moved the first-closure
# top's clock taps by up to 45 ps. A pin without access point (DRT-1231,
# met on the partition on a kept scan net next to a new cell) ends the
# session, and the stage runs it again with that pin's net in the list
# (flow/scripts/route_attempts.sh, pins in 4_route.pins).
set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_4_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file dirname $::env(ECO_SCRIPTS)]/../flow/scripts/incremental_route.tcl

if {$::env(ECO_ROUTE_MODE) eq "incremental"} {
  set nets [concat $nets [incremental_route_neighbour_nets $insts $::env(ECO_NEIGHBOUR_X) $::env(ECO_NEIGHBOUR_Y)] \
    [incremental_route_pin_nets $::env(RESULTS_DIR)/4_route.pins]]
  incremental_route $nets $drt_args $::env(ECO_KEEP_WIRES)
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
