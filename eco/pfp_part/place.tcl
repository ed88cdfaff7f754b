source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_swap.odb
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL

# The fill goes, so that the new cells find room beside their old site, and
# comes back after routing.
remove_fillers
set changed [eco_read_list $::env(RESULTS_DIR)/1_swap.insts]
eco_place_only $changed
global_connect

# The old wires of these nets end on pins that have moved, so they are
# removed and the nets are estimated until routing.
set nets [eco_inst_nets $changed]
foreach name $nets {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells placed, wires of [llength $nets] nets removed"
eco_write_list $::env(RESULTS_DIR)/2_place.nets $nets
orfs_write_db $::env(RESULTS_DIR)/2_place.odb

# PARASITICS
# For the repair session, from the database as written
eco_extract $::env(RESULTS_DIR)/2_place.spef
