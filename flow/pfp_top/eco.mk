# ECO
# Slew margin of the repair on extracted wires (eco.tcl)
export ECO_SLEW_MARGIN = 35
# Cells within this reach of a cell that the ECO changed, in um, have their
# nets routed again with the changed ones (flow/scripts/incremental_route.tcl):
# about nine placement sites on either side, and the cells of the rows that
# abut.
export ECO_NEIGHBOUR_X = 0.5
export ECO_NEIGHBOUR_Y = 0
# 1 keeps the wires of the nets that the ECO did not change, 0 routes them
# again on their own guides from the first route
# (flow/scripts/incremental_route.tcl). On top run 6, with 8,393 nets to
# route and 12,393 wires kept, the detailed router stalled at 115
# violations from its fourth pass on, and with 27 clock nets to route it
# left 210 spacing violations on M1 and M2 after its first pass.
export ECO_KEEP_WIRES = 0
# Setup margin of the repair on extracted wires, in ps: the nets that the
# ECO changes are repaired on placement estimates and then routed, and the
# taps that the ECO did not touch moved by 3 to 7 ps in the reroute of the
# first trial on top run 7.
export ECO_SETUP_MARGIN = 5
# Register clock pins over this slew at the slow corner, in ps, have their
# leaf driver moved to the centre of its pins (eco_centre_leaf_drivers in
# eco_procs.tcl). In top run 9 the slow corner read 1.08 times the typical
# one at the worst pin, so 55 ps is about 51 ps at the typical corner, 15%
# below sign-off's 60 ps: room for the late kit's wire capacitance, which
# added 1.4 ps at that pin in top ECO 1. No other pin of run 9 was over 48 ps.
export ECO_CLOCK_PIN_SLEW = 55
