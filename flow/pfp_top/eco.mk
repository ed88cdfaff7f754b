# ECO
# Slew margin of the repair on extracted wires (eco.tcl)
export ECO_SLEW_MARGIN = 35
# Longest wire that repair leaves without a repeater, in um. Nets from the
# strips to the middle channel cross a partition row and route round it
# through a plain channel: in top run 5 such a net had 200 um of route
# between pins 120 um apart and came back at 418 ps of slew after the ECO's
# reroute. Repeaters every 100 um bound them whatever way they are routed.
export ECO_MAX_WIRE_LENGTH = 100
