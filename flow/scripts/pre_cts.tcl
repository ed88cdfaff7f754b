# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6. M5's values (19 ohm/um) keep the tree builder from adding
# levels for resistance that the routed tree doesn't have.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own and delays
# its root to balance it against the registers. The pins are taken off the
# clock net here and joined to the register tree once it is built
# (post_cts.tcl). Hooks are sourced inside a procedure, hence the global name.
# The pins are found first and taken off afterwards, since the timer's view
# of a pin is stale once its net changes.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend ::macro_clock_pins [list $inst [$iterm getMTerm] [$iterm getNet]]
    }
  }
}
if {![llength $::macro_clock_pins]} {
  error "pre_cts: no macro clock pin found"
}
foreach entry $::macro_clock_pins {
  lassign $entry inst mterm net
  puts "pre_cts: [$inst getName]/[$mterm getName] taken off [$net getName]"
  [$inst findITerm [$mterm getName]] disconnect
}
