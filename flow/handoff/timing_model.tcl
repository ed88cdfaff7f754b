set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
set view $out/${design}_$corner.lib
set write_model $::env(HANDOFF_WRITE_MODEL)

# LIBRARIES
# Only this corner's libraries are loaded: with several, every view gets the
# slow clock-to-output. The top's typical libraries name the partition's
# typical view, the partition's are its SRAM models.
if {[info exists ::env(HANDOFF_TYPICAL_LIBS)]} {
  set typical_extra $::env(HANDOFF_TYPICAL_LIBS)
} else {
  set typical_extra $::env(ADDITIONAL_LIBS)
}
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $typical_extra] }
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

# MODEL
# The partition's views come from its own flow and are only measured here.
# The model must be written before anything reads the timing: with the
# arrivals read first, the derated delays stayed in the model and the top's
# slow clock-to-output arcs came out 15 ps long.
if {$write_model} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $view
}

# CLOCK SINKS
# write_timing_model times the model without derates, so the arrivals are
# measured without them too.
unset_timing_derate

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Text ranges of the values of each clock pin's clock_tree_path arcs, as
# write_timing_model lays them out
proc view_tree_paths {text} {
  set headers [regexp -all -inline -indices {\n\s*pin\("([^"]+)"\)\s*\{} $text]
  set found {}
  foreach {arc side rise fall} [regexp -all -inline -indices {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);} $text] {
    set pin ""
    foreach {header name} $headers {
      if {[lindex $header 0] > [lindex $arc 0]} break
      set pin [string range $text {*}$name]
    }
    set side [string range $text {*}$side]
    if {$pin eq "" || [dict exists $found $pin $side]} {
      error "timing_model.tcl: unexpected ${side}_clock_tree_path arc at offset [lindex $arc 0]"
    }
    dict set found $pin $side [dict create rise $rise fall $fall]
  }
  return $found
}

# A hardened block's own clock tree is the clock_tree_path arcs of its
# Liberty view, read from the file.
proc block_tree_paths {libraries masters} {
  set found {}
  foreach library $libraries {
    if {[file extension $library] eq ".gz"} continue
    set handle [open $library]
    set text [read $handle]
    close $handle
    foreach master $masters {
      if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} continue
      dict for {pin sides} [view_tree_paths $text] {
        dict for {side edges} $sides {
          dict for {edge range} $edges {
            dict set found $master $pin $side $edge [string range $text {*}$range]
          }
        }
      }
    }
  }
  return $found
}
set tree_paths [block_tree_paths $libraries $macro_masters]

proc cell_pin {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "timing_model.tcl: [get_full_name $cell] has no pin $port"
}

# Registers behind a clock gate, found by walking the gate's output through
# the buffers and inverters of its tree.
proc gated_clock_pins {gate_output} {
  set found {}
  set pending [list $gate_output]
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    # The tree builder's dummy loads leave their outputs unconnected.
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend found [get_full_name $load]
      }
    }
  }
  return $found
}

# Latency in ps of the clock's rising and falling edge, earliest and latest
proc arrivals {pin clock} {
  set times {}
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    foreach side {min max} {
      set time [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $time] || abs($time) > 1e20} {
        return {}
      }
      dict set times $edge $side [expr {$time - $edge_time}]
    }
  }
  return $times
}

proc add_arrivals {table_name kind times} {
  upvar 1 $table_name table
  dict update table $kind entry {
    if {![info exists entry]} {
      set entry [dict create count 0 rise {min {} max {}} fall {min {} max {}}]
    }
    dict incr entry count
    foreach edge {rise fall} {
      foreach side {min max} {
        set time [dict get $times $edge $side]
        set old [dict get $entry $edge $side]
        dict set entry $edge $side [expr {$old eq "" ? $time : [tcl::mathfunc::$side $old $time]}]
      }
    }
  }
}

# CLOCK ARRIVALS
# One table a clock, by kind of sink: the level's own registers (those behind
# a clock gate also counted apart), the clock gates, the hardened blocks'
# clock pins, and the blocks' registers, whose arrival adds the block's own
# clock_tree_path arcs to its pin.
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
set tables [dict create]
set timed [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set table [dict create]
  set gated {}
  foreach gate $gates {
    set clock_pin [cell_pin $gate CLK]
    set pin_clocks {}
    foreach pin_clock [get_property $clock_pin clocks] {
      lappend pin_clocks [get_name $pin_clock]
    }
    if {$name ni $pin_clocks} continue
    set times [arrivals $clock_pin $clock]
    if {![llength $times]} continue
    add_arrivals table clock_gates $times
    foreach pin [gated_clock_pins [cell_pin $gate GCLK]] {
      dict set gated $pin 1
    }
  }
  foreach pin [all_registers -clock_pins -clock $clock] {
    set times [arrivals $pin $clock]
    if {![llength $times]} {
      continue
    }
    dict set timed [get_full_name $pin] 1
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $macro_masters} {
      add_arrivals table registers $times
      if {[dict exists $gated [get_full_name $pin]]} {
        add_arrivals table gated_registers $times
      }
      continue
    }
    add_arrivals table macro_pins $times
    set port [get_property $pin lib_pin_name]
    foreach edge {rise fall} {
      foreach side {min max} {
        set inside 0.0
        if {[dict exists $tree_paths $master $port $side $edge]} {
          set inside [dict get $tree_paths $master $port $side $edge]
        }
        dict set times $edge $side [expr {[dict get $times $edge $side] + $inside}]
      }
    }
    add_arrivals table macro_registers $times
  }
  dict set tables $name $table
}

# A register that no clock reaches would be missing from the table and the
# arcs, so the session stops on it.
set untimed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $timed [get_full_name $pin]]} {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $untimed]} {
  error "timing_model.tcl: [llength $untimed] register clock pins have no clock arrival, such as [lrange $untimed 0 4]"
}

# VIEW ARCS
# The clock tree path that a user of the view balances against: the earliest
# and the latest arrival at any register, the blocks' included. OpenSTA's
# report_clock_latency -include_internal_latency must give the same figures.
# write_timing_model does not: it picks the sink by the same total but
# writes only the delay to that sink's pin, so the top's core_clk arcs were
# its partitions' clock pins, which no register sees (their own trees add 219
# to 283 ps at SS). The arcs are therefore written here.
proc latency_report {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 4
  set report [sta::redirect_string_end]
  set found {}
  set from ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      if {$from ne $to} {
        error "timing_model.tcl: [get_name $clock] reaches a sink inverted ($from -> $to), which the arcs written here leave out"
      }
    } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> minimum maximum] && $from ne ""} {
      dict set found $from [dict create min $minimum max $maximum]
    }
  }
  return $found
}

set view_arcs [dict create]
dict for {name table} $tables {
  set sinks [dict filter $table key registers macro_registers]
  if {![dict size $sinks]} continue
  set reported [latency_report [get_clocks $name]]
  foreach edge {rise fall} {
    foreach side {min max} {
      set times {}
      dict for {kind entry} $sinks {
        lappend times [dict get $entry $edge $side]
      }
      set time [tcl::mathfunc::$side {*}$times]
      if {![dict exists $reported $edge $side] || abs([dict get $reported $edge $side] - $time) > 0.001} {
        error "timing_model.tcl: $name $edge $side arrival $time ps, report_clock_latency: [dict get $reported]"
      }
      dict set view_arcs $name $edge $side $time
    }
  }
  set count 0
  dict for {kind entry} $sinks {
    incr count [dict get $entry count]
  }
  dict set tables $name view [dict create count $count \
    rise [dict get $view_arcs $name rise] fall [dict get $view_arcs $name fall]]
}

set handle [open $view]
set text [read $handle]
close $handle
set arcs [view_tree_paths $text]
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}
foreach port $clock_ports {
  set name [dict get $port_clocks $port]
  if {![dict exists $view_arcs $name]} continue
  foreach side {min max} {
    if {![dict exists $arcs $port $side]} {
      error "timing_model.tcl: $view has no ${side}_clock_tree_path arc on $port"
    }
  }
}

if {$write_model} {
  # Replaced from the end of the file, so that earlier offsets stay valid.
  set edits {}
  dict for {port sides} $arcs {
    set name [dict get $port_clocks $port]
    dict for {side edges} $sides {
      dict for {edge range} $edges {
        lappend edits [list {*}$range [format %.5f [dict get $view_arcs $name $edge $side]]]
      }
    }
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last value
    set text [string replace $text $first $last $value]
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
} else {
  # A view from the level's own flow must already carry these arcs.
  dict for {port sides} $arcs {
    set name [dict get $port_clocks $port]
    dict for {side edges} $sides {
      dict for {edge range} $edges {
        set written [string range $text {*}$range]
        set measured [dict get $view_arcs $name $edge $side]
        if {abs($written - $measured) > 0.5} {
          error "timing_model.tcl: $view gives $port ${side}_clock_tree_path $edge $written ps, measured $measured ps"
        }
      }
    }
  }
}

# TABLE
set handle [open $out/${design}_${corner}_clocks.tsv w]
puts $handle [join {clock sinks count earliest_ps latest_ps earliest_fall_ps latest_fall_ps} "\t"]
dict for {name table} $tables {
  foreach kind {registers gated_registers clock_gates macro_pins macro_registers view} {
    if {![dict exists $table $kind]} continue
    set entry [dict get $table $kind]
    set row [list $name $kind [dict get $entry count]]
    foreach edge {rise fall} {
      foreach side {min max} {
        lappend row [format %.1f [dict get $entry $edge $side]]
      }
    }
    puts $handle [join $row "\t"]
    puts "timing_model: [join $row { }]"
  }
}
close $handle
