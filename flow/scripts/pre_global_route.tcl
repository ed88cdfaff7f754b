# FANOUT LIMIT
# A BUFx10 on a second-pass select drove 126 AND2 pins, at 182 ps of slew
# on global route estimates and 336 ps once extracted, so no slew margin
# caught it. Nets of more than 50 loads are split here, on placement
# estimates, and the stock repair after global routing then sizes the new
# buffers for slew. The limit is the flow's only: sign-off's SDC sets no
# fanout.
set_max_fanout 50 [current_design]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement
source $::env(PART_FLOW_SCRIPTS)/connect_supplies.tcl
