# Settings of the top that every ECO session needs: the placer's reach
# (TOP_DETAIL_PLACEMENT_ARGS), and the clock wires' estimate on M5 as in the
# top's own reports
source $::env(TOP_FLOW)/placement_reach.tcl
set_wire_rc -clock -layer M5

