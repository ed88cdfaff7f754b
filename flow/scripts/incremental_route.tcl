# INCREMENTAL ROUTING OF AN ECO
# Shared by the top's first-closure ECO (flow/pfp_top/eco.tcl) and the late
# kit ECO (eco/pfp_part/route.tcl). Only the listed nets are routed again;
# every other net keeps its wires, and with them its extracted delay and, on
# clock nets, the clock arrival that the ECO was balanced on. A full
# reroute of the top moved the clock taps by up to 45 ps and cost 26 ps of
# setup after the repair (top run 6).

# Signal nets on the pins of instances that lie next to a changed one: the
# detailed router may rip up a kept wire that fouls a new route, and a
# kept pin beside a new cell can then lack an access point (DRT-1231). Such
# nets are routed again with the changed ones; clock nets are left out, so
# that the clock keeps its routes. margin_x and margin_y in um.
proc incremental_route_neighbour_nets {changed margin_x margin_y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mx [expr {round($margin_x * $dbu)}]
  set my [expr {round($margin_y * $dbu)}]
  # Instances binned by 5 um tiles
  set tile [expr {5 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    for {set ix [expr {[$box xMin] / $tile}]} {$ix <= [$box xMax] / $tile} {incr ix} {
      for {set iy [expr {[$box yMin] / $tile}]} {$iy <= [$box yMax] / $tile} {incr iy} {
        dict lappend bins "$ix,$iy" $inst
      }
    }
  }
  set neighbours [dict create]
  foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $mx}]
    set x1 [expr {[$box xMax] + $mx}]
    set y0 [expr {[$box yMin] - $my}]
    set y1 [expr {[$box yMax] + $my}]
    for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
      for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
        if {![dict exists $bins "$ix,$iy"]} {
          continue
        }
        foreach other [dict get $bins "$ix,$iy"] {
          set obox [$other getBBox]
          if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
            dict set neighbours [$other getName] 1
          }
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $neighbours] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Nets on pins that an earlier attempt's detailed router found without an
# access point, one pin (instance/pin, as the router prints it) a line
proc incremental_route_pin_nets {path} {
  set nets {}
  if {![file exists $path]} {
    return $nets
  }
  set block [ord::get_db_block]
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set slash [string last / $line]
    set name [string range $line 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "incremental route: no instance for pin $line"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "incremental route: no net on pin $line"
    }
    lappend nets [[$iterm getNet] getName]
  }
  close $file
  return $nets
}

# Route the listed nets again, and every net without a wire. Every net to
# route loses its wire, and the whole level is routed globally, since an
# incremental global route in a fresh session gave no guides to the nets
# made by an earlier session (69 on the partition's ECO), which the
# detailed router then left unrouted.
# keep_wires 1: only those nets are routed in detail; the others keep their
# wires and lose their guides, since the detailed router reroutes every net
# that has one. For a few nets, such as the clock nets of the top's ECO.
# keep_wires 0: every signal wire is removed, and every net that is not
# listed gets its guides from the first route back, so that the detailed
# router puts it close to where it was. With 8,393 nets to route and
# 12,393 wires kept, the detailed router stalled at 115 violations on top
# run 6; this way it finished clean.
proc incremental_route {nets drt_args keep_wires} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  set nets [lsort -unique $nets]
  set route [dict create]
  foreach name $nets {
    dict set route $name 1
  }
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set listed [dict exists $route [$net getName]]
    if {!$keep_wires && !$listed && [llength [$net getGuides]] > 0} {
      dict set guides [$net getName] [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
      }]
    }
    if {[$net getWire] ne "NULL" && ($listed || !$keep_wires)} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/incremental_route_congestion.rpt \
    {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    }
  }
  dict for {name list} $guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $list {
      lassign $guide layer via_layer box congested term jumper
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsConnectedToTerm $term
      $made setIsJumper $jumper
    }
  }
  puts "incremental route: [llength $nets] nets with new guides, $kept keep their wires,\
    [dict size $guides] routed again on their first guides"
  detailed_route {*}$drt_args
}

# WHAT A SESSION CHANGED
# Master, location and orientation of every instance, and the pins of every
# signal net, to compare before and after a session's edits
proc incremental_route_state {} {
  set insts [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Instances that are new or whose master, location or orientation changed,
# and nets that are new, whose pins changed, or that touch such an
# instance, as two lists
proc incremental_route_changes {before} {
  lassign $before insts nets
  lassign [incremental_route_state] insts_now nets_now
  set changed_insts {}
  dict for {name state} $insts_now {
    if {![dict exists $insts $name] || [dict get $insts $name] ne $state} {
      lappend changed_insts $name
    }
  }
  set changed_nets {}
  dict for {name pins} $nets_now {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      lappend changed_nets $name
    }
  }
  set block [ord::get_db_block]
  foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend changed_nets [$net getName]
      }
    }
  }
  return [list $changed_insts [lsort -unique $changed_nets]]
}

# Lists between sessions, one name a line
proc incremental_route_write {path names} {
  set file [open $path w]
  puts $file [join [lsort -unique $names] \n]
  close $file
}

proc incremental_route_read {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [read $file] \n] ""]
  close $file
  return $names
}
