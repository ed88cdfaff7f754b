set folder $::env(HANDOFF_FOLDER)
set design [file tail $folder]
set step $::env(HANDOFF_CHECK_STEP)
set corners {slow fast typical}
set failures {}

if {$step eq "files"} {

  # FILES
  set names [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_shift.sdc]
  foreach corner $corners {
    lappend names ${design}_$corner.lib ${design}_$corner.spef ${design}_${corner}_clocks.tsv
  }
  foreach name $names {
    set path $folder/$name
    if {![file exists $path]} {
      lappend failures "$name is missing"
    } elseif {[file size $path] == 0} {
      lappend failures "$name is empty"
    }
  }

  # A GDS stream opens with the HEADER record, 6 bytes long.
  if {[file exists $folder/$design.gds]} {
    set handle [open $folder/$design.gds rb]
    binary scan [read $handle 4] H8 header
    close $handle
    if {$header ne "00060002"} {
      lappend failures "$design.gds does not start with a GDS header"
    }
  }

  # LIBERTY
  # Each view must parse on its own and hold exactly one cell named after the level.
  foreach corner $corners {
    set path $folder/${design}_$corner.lib
    if {![file exists $path]} continue
    set known {}
    foreach library [get_libs -quiet *] {
      lappend known [get_name $library]
    }
    if {[catch {read_liberty $path} message]} {
      lappend failures "${design}_$corner.lib does not parse: $message"
      continue
    }
    set cells {}
    foreach library [get_libs -quiet *] {
      if {[get_name $library] ni $known} {
        lappend cells {*}[get_lib_cells -quiet [get_name $library]/*]
      }
    }
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
      lappend failures "${design}_$corner.lib holds [llength $cells] cells, not the single cell $design"
    }
  }

  # CLOCK TREE ARCS
  # Each clock pin's min and max clock_tree_path arcs must be the earliest
  # and latest rising arrival that the timing-model session measured at the
  # level's registers (the view row of its table, to 0.1 ps).
  foreach corner $corners {
    set library $folder/${design}_$corner.lib
    set table $folder/${design}_${corner}_clocks.tsv
    if {![file exists $library] || ![file exists $table]} continue
    set measured {}
    set handle [open $table]
    foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
      lassign [split $line "\t"] clock kind count earliest latest
      if {$kind eq "view"} {
        dict set measured $clock [list $earliest $latest]
      }
    }
    close $handle
    set handle [open $library]
    set text [read $handle]
    close $handle
    # An arc belongs to the last pin group opened before it.
    set headers [regexp -all -inline -indices {\n\s*pin\("([^"]+)"\)\s*\{} $text]
    set arcs {}
    foreach {arc side value} [regexp -all -inline -indices {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $text] {
      set pin ""
      foreach {header name} $headers {
        if {[lindex $header 0] > [lindex $arc 0]} break
        set pin [string range $text {*}$name]
      }
      dict set arcs $pin [string range $text {*}$side] [string range $text {*}$value]
    }
    if {[dict size $arcs] != [dict size $measured]} {
      lappend failures "${design}_$corner.lib has clock tree arcs on [dict keys $arcs], its table measures [dict keys $measured]"
      continue
    }
    # Each clock is named after its port.
    dict for {pin sides} $arcs {
      if {![dict exists $measured $pin] || ![dict exists $sides min] || ![dict exists $sides max]} {
        lappend failures "${design}_$corner.lib: $pin has no measured row or lacks an arc"
        continue
      }
      lassign [dict get $measured $pin] earliest latest
      if {abs([dict get $sides min] - $earliest) > 0.051 || abs([dict get $sides max] - $latest) > 0.051} {
        lappend failures "${design}_$corner.lib: $pin clock tree arcs [dict get $sides min] to [dict get $sides max] ps,\
          measured $earliest to $latest ps"
      }
    }
  }

} elseif {$step eq "parasitics"} {

  # LIBRARIES
  # The top links its partitions to the Liberty views beside its own folder.
  define_corners {*}$corners
  set kit_libraries [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
  foreach corner $corners {
    set libraries $::env([dict get $kit_libraries $corner])
    if {$design eq "pfp_top"} {
      lappend libraries [file dirname $folder]/pfp_part/pfp_part_$corner.lib
    } else {
      lappend libraries {*}$::env(ADDITIONAL_LIBS)
    }
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }

  # NETLIST
  read_verilog $folder/$design.v
  link_design $design

  # SPEF
  # Each corner's SPEF must parse and annotate every driver that has a load.
  # A driver without one (a clock tree's dummy load, an unused input) has no
  # wire and so no parasitics.
  foreach corner $corners {
    set path $folder/${design}_$corner.spef
    if {[catch {read_spef -name $corner -corner $corner $path} message]} {
      lappend failures "${design}_$corner.spef does not parse: $message"
      continue
    }
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $report -> unannotated listed partial]} {
      lappend failures "${design}_$corner.spef: no annotation report"
      continue
    }
    set loaded {}
    foreach name [split [string trim $listed] "\n"] {
      set name [string trim $name]
      if {$name eq ""} continue
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
    puts "handoff-check: $folder: ${design}_$corner.spef: $unannotated drivers without parasitics,\
      [llength $loaded] of them with a load, $partial partially annotated"
    if {[llength $loaded] || $partial > 0} {
      lappend failures "${design}_$corner.spef leaves loaded drivers unannotated: [lrange $loaded 0 9]"
    }
  }

} else {
  error "check.tcl: unknown step $step"
}

# RESULT
foreach failure $failures {
  puts "handoff-check: $folder: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "handoff-check: $folder: $step pass"
exit 0
