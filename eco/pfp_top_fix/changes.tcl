proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
    [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![physical_only [$inst getMaster]]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# A wire by the checksum of its encoding, opcodes and their data point for
# point
proc wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
      continue
    }
    set code {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend code [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] [list [$wire length] [zlib crc32 $code]]
  }
  return $wires
}

set start [open_block $::env(ECO_START)]
set result [open_block $::env(ECO_RESULT)]
set before [cells $start]
set after [cells $result]

set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}

set old_wires [wires $start]
set new_wires [wires $result]
# A net of the start whose wire differs counts as rerouted, a new one apart
set rerouted {}
set new_nets 0
dict for {name wire} $new_wires {
  if {![dict exists $old_wires $name]} {
    incr new_nets
  } elseif {[dict get $old_wires $name] ne $wire} {
    lappend rerouted $name
  }
}

# Registers and clock gates that the fix put on the clock tree
set clocked {}
foreach name $added {
  set inst [$result findInst $name]
  if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    lappend clocked [list $name [expr {[$clock getNet] eq "NULL" ? "none" : [[$clock getNet] getName]}]]
  }
}

# Sign-off prints a cell with dots for the slashes of its path and without
# the escapes, and its except list takes the name so
proc signoff_name {name} {
  return [string map {/ . \\ ""} $name]
}

set file [open $::env(ECO_CHANGES) w]
foreach {label items} [list added $added removed $removed resized $resized moved $moved] {
  puts $file [format "cells_%-8s %d" $label [llength $items]]
  puts [format "changes: cells_%-8s %d" $label [llength $items]]
}
puts $file [format "nets_rerouted %d" [llength $rerouted]]
puts $file [format "nets_added    %d" $new_nets]
puts [format "changes: nets_rerouted %d, nets_added %d" [llength $rerouted] $new_nets]
puts $file "\n# cells removed, as sign-off prints them"
foreach name [lsort $removed] {
  puts $file [signoff_name $name]
}
puts $file "\n# registers and clock gates added to the clock tree, as sign-off prints them, with their clock net"
foreach item [lsort -index 0 $clocked] {
  lassign $item name net
  puts $file "[signoff_name $name] $net"
}
puts $file "\n# cells moved, as sign-off prints them"
foreach name [lsort $moved] {
  puts $file [signoff_name $name]
}
puts $file "\n# cells added"
foreach name [lsort $added] {
  puts $file "$name [[[$result findInst $name] getMaster] getName]"
}
puts $file "\n# cells resized"
foreach name [lsort $resized] {
  puts $file "$name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0]"
}
close $file
