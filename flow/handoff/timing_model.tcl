set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)

# LIBRARIES
# Only this corner's libraries are loaded: with several, every view gets the
# slow clock-to-output.
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(HANDOFF_TYPICAL_LIBS)] }
  default { error "timing_model.tcl: unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(HANDOFF_DB)
read_spef $out/${design}_$corner.spef

# CONSTRAINTS
# The functional SDC as handed off, less set_driving_cell on the clock
# ports, because write_timing_model would count that driver into every arc.
set handle [open $out/${design}_func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
set kept {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    continue
  }
  lappend kept $line
}
if {[llength $kept] != [llength $lines] - [llength $clock_ports]} {
  error "timing_model.tcl: expected one driving cell for each of $clock_ports"
}
set view_sdc $::env(RESULTS_DIR)/${design}_func_view.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The model holds the clock tree's latency from the clock pin, and no
# source latency.
set_clock_latency -source 0 [all_clocks]

# CLOCK ARRIVALS
# The earliest and latest rising arrival (late timing) of each clock at the
# clock pins of the hardened blocks inside the level and at its own
# register clock pins, printed to the log for the integration note. On
# top run 10 the model's core_clk clock-tree arcs (458 to 499 ps at the
# slow corner) lay near the partitions' clock pins (490.6 to 523.6 ps),
# well before the top's own registers (752.2 to 785.4 ps).
foreach clock [all_clocks] {
  set arrivals [dict create blocks {} registers {}]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set kind [expr {[string match *_ASAP7_* [get_property [get_cells -of_objects $pin] ref_name]] ? "registers" : "blocks"}]
    dict lappend arrivals $kind $arrival
  }
  dict for {kind list} $arrivals {
    if {[llength $list]} {
      puts [format "timing_model: %s at %d %s clock pins, rising arrival %.1f to %.1f ps" \
        [get_name $clock] [llength $list] [expr {$kind eq "blocks" ? "block" : "register"}] \
        [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
    }
  }
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
