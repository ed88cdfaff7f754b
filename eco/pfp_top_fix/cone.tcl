source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FIX_START)
source $::env(ECO_KIT)/setRC.tcl
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL
source $::env(ECO_FIX_SCRIPTS)/scan_chains.tcl
eco_read_kit
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# PATCH
# The diff reads the database's instances, so that a new gate whose
# structure an old one still has takes that gate's net
set file [open $results/1_cone_instances.txt w]
foreach inst [$block getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
exec python3 $::env(ECO_FIX_SCRIPTS)/netlist_diff.py --old $::env(ECO_FIX_OLD_NETLIST) \
  --new $::env(ECO_FIX_NEW_NETLIST) --liberty {*}$::env(SLOW_LIB_FILES) \
  --instances $results/1_cone_instances.txt --report $results/1_cone_changes.rpt \
  --patch $results/1_cone.patch >@ stdout 2>@ stderr

set records {}
set file [open $results/1_cone.patch]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend records [split [string trim $line] " "]
  }
}
close $file

set before [incremental_route_state]
set added {}
set removed {}
set roles [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# An input port's net as the logic sees it: behind the port buffer, if the
# port drives only that
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# NEW CELLS
# A new register takes the scan twin that the scan swap gives its netlist
# master (flow/scripts/scan_swap.tcl); a synchronizer stage keeps its flop.
foreach record $records {
  lassign $record kind name master role
  if {$kind ne "cell"} {
    continue
  }
  if {$role eq "flop"} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      error "eco: new register $name is a $master, which has no scan twin"
    }
    set master SDFHx${drive}_ASAP7_75t_$flavour
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is in the database already"
  }
  odb::dbInst_create $block $cell $name
  lappend added $name
  dict set roles $name $role
}

# NETS
set nets [dict create]
set ties 0
foreach record $records {
  lassign $record kind ref source name pin
  if {$kind ne "net"} {
    continue
  }
  switch $source {
    new {
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is in the database already"
      }
      dict set nets $ref [odb::dbNet_create $block $name]
    }
    pin {
      set net [[find_iterm $name $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: no net on $name/$pin"
      }
      dict set nets $ref $net
    }
    port {
      dict set nets $ref [port_net $name]
    }
    const {
      set tie [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $block [$db findMaster $tie] fix_tie_[incr ties]]
      set net [odb::dbNet_create $block fix_tie_${ties}_net]
      [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend added [$inst getName]
      dict set roles [$inst getName] logic
      dict set nets $ref $net
    }
    default {
      error "eco: unknown net source in $record"
    }
  }
}

# PINS
foreach record $records {
  lassign $record kind name pin ref
  if {$kind eq "pin"} {
    [find_iterm $name $pin] connect [dict get $nets $ref]
  }
}

# ENDPOINTS
# An existing register, clock gate or partition pin, or an output port
# through its port buffer, takes its new cone. The nets that it leaves are
# swept below.
set left {}
foreach record $records {
  lassign $record kind name pin ref
  if {$kind eq "endpoint"} {
    set iterm [find_iterm $name $pin]
    set net [dict get $nets $ref]
  } elseif {$kind eq "endpoint_port"} {
    set net [dict get $nets $pin]
    set bterm [$block findBTerm $name]
    set iterm "NULL"
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      lappend left [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      continue
    }
  } else {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend left [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}
global_connect

# LOCATIONS
# Each new cell starts at the mean place of the cells on its nets, new
# cells included, until the places settle; nets of more than 16 pins count
# only their driver. Legalization in the place stage puts them on sites.
proc pin_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

set places [dict create]
foreach name $added {
  set xs {}
  set ys {}
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[lsearch -exact $added [$inst getName]] < 0 && [$inst isPlaced]} {
        lassign [pin_place $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    set core [$block getCoreArea]
    dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  } else {
    dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

proc settle {added places fixed rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    foreach name $added {
      if {[dict exists $fixed $name]} {
        dict set next $name [dict get $places $name]
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 16} {
          set driver [$net getFirstOutput]
          set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach other $others {
          set inst [$other getInst]
          if {$inst eq [find_inst $name]} {
            continue
          }
          if {[dict exists $places [$inst getName]]} {
            lassign [dict get $places [$inst getName]] x y
          } elseif {[$inst isPlaced]} {
            lassign [pin_place $other] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      } else {
        dict set next $name [dict get $places $name]
      }
    }
    set places $next
  }
  return $places
}

set places [settle $added $places {} 20]

# CLOCK
# A new register or clock gate hangs on the register leaf of its clock
# nearest to it, and moves next to that leaf's nearest register, so that the
# leaf's other sinks keep their slew and arrival.
set leaves [fix_clock_leaves]
set clocked {}
set fixed [dict create]
foreach record $records {
  lassign $record kind name source root
  if {$kind ne "clock"} {
    continue
  }
  set clock [find_iterm $name CLK]
  if {$source eq "net"} {
    $clock connect [dict get $nets $root]
    continue
  }
  lassign [dict get $places $name] x y
  set best ""
  dict for {leaf info} $leaves {
    lassign $info leaf_root sinks
    if {$leaf_root ne $root} {
      continue
    }
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf $sink_x $sink_y]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no register leaf of $root for $name"
  }
  lassign $best distance leaf sink_x sink_y
  set net [$block findNet $leaf]
  set guarded [$net isDoNotTouch]
  $net setDoNotTouch 0
  $clock connect $net
  $net setDoNotTouch $guarded
  dict set places $name [list $sink_x $sink_y]
  dict set fixed $name 1
  lappend clocked [list $name $leaf [format %.1f [expr {$distance / double($dbu)}]]]
  puts [format "eco: %s on clock leaf %s (%s), %.1f um from its nearest sink" $name $leaf $root [expr {$distance / double($dbu)}]]
}
set places [settle $added $places $fixed 20]
foreach name $added {
  lassign [dict get $places $name] x y
  set inst [find_inst $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# SCAN
# Each new scan flop goes into the top's own chain of its clock, just ahead
# of the nearest flop of its leaf (else of the chain), and takes that flop's
# scan enable. The chain's ends stay where they were.
set chains [fix_scan_chains]
set stitched {}
foreach name $added {
  if {[dict get $roles $name] ne "flop"} {
    continue
  }
  set flop [find_inst $name]
  set clock [fix_clock_port $flop]
  set leaf [[[$flop findITerm CLK] getNet] getName]
  lassign [$flop getLocation] x y
  set best ""
  dict for {chain info} $chains {
    lassign $info chain_clock members
    if {$chain_clock ne $clock} {
      continue
    }
    foreach member $members {
      set other [find_inst $member]
      if {$other eq $flop} {
        continue
      }
      lassign [$other getLocation] ox oy
      set same [expr {[[[$other findITerm CLK] getNet] getName] eq $leaf ? 0 : 1}]
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $same < [lindex $best 0] || ($same == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $same $distance $chain $member]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of the top on $clock for $name"
  }
  lassign $best same distance chain member
  set next [find_inst $member]
  set into [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $into
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9]+} "fix_scan_$name" _]]
    [$flop findITerm QN] connect $output
  }
  [$next findITerm SI] connect $output
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  dict set chains $chain [list $clock [linsert [lindex [dict get $chains $chain] 1] \
    [lsearch -exact [lindex [dict get $chains $chain] 1] $member] $name]]
  lappend stitched [list $name $chain $member]
  puts "eco: $name stitched into chain $chain ahead of $member"
}
foreach name $added {
  if {[dict get $roles $name] eq "sync" && [[[find_inst $name] findITerm CLK] getNet] eq "NULL"} {
    error "eco: synchronizer stage $name has no clock"
  }
}

# SWEEP
# A gate whose outputs no longer reach any pin or port is removed, then the
# gates that fed only it. Registers, clock gates, partitions, clock-tree
# cells and anything on a clock net stay, whatever their loads.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      return 0
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set queue [lsort -unique [lmap net $left {$net getName}]]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inst [$driver getInst]
  if {![removable $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $other
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output [lsort -unique $outputs] {
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
}

# ROUTES
# Every net whose pins changed loses its wire, so that the route stage
# routes it anew and the stages before it estimate it from placement.
lassign [incremental_route_changes $before] changed_insts changed_nets
set unwired 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}

# RESULT
# Synthesis knows nothing of the late kit, so a copied gate may be banned;
# the swap stage resizes or rebuilds it.
foreach name $added {
  set master [[[find_inst $name] getMaster] getName]
  if {[dict exists $::eco_banned $master]} {
    puts "eco: $name is a banned $master"
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $stitched] flops stitched,\
  $unwired wires removed"
eco_write_list $results/1_cone.insts $added
eco_write_list $results/1_cone.removed $removed
eco_write_list $results/1_cone.nets $changed_nets
set file [open $results/1_cone.clock w]
foreach item $clocked {
  puts $file [join $item " "]
}
close $file
set file [open $results/1_cone.scan w]
foreach item $stitched {
  puts $file [join $item " "]
}
close $file
orfs_write_db $results/1_cone.odb
