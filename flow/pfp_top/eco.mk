# ECO
# Slew margin of the repair on extracted wires (eco.tcl)
export ECO_SLEW_MARGIN = 35
