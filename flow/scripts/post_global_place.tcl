source $::env(PART_FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(PART_FLOW_SCRIPTS)/connect_supplies.tcl
