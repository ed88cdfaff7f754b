# Settings of the top that every ECO session needs: the placer's reach
# (TOP_DETAIL_PLACEMENT_ARGS), and the clock wires' estimate on M5 as in the
# top's own reports
source $::env(TOP_FLOW)/placement_reach.tcl
set_wire_rc -clock -layer M5

# Repeater spacing. The repair session (eco/pfp_part/repair.tcl) spaces
# repeaters at most ECO_MAX_WIRE_LENGTH apart where that is set, and the top
# flow's eco.mk sets it for the first-closure ECO, whose nets were repaired
# on placement estimates. Here the routed nets keep their extracted wires
# with the raised capacitance, and slew and capacitance repair buffers those
# that need it. In a trial on top run 8 the spacing rule put 103 buffers on
# 92 routed nets, which then went to the route on placement estimates; one
# of them, scan_in[17] into u_part4, read +5.4 ps of setup margin at repair
# and -51.2 ps at sign-off after the route. So the late kit ECO leaves it out.
unset -nocomplain ::env(ECO_MAX_WIRE_LENGTH)
