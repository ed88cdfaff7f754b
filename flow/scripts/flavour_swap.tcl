# CELL FLAVOUR AFTER THE ROUTE
# Shared by the top's first-closure ECO (flow/pfp_top/eco.tcl, report
# session) and its late kit ECO (eco/pfp_top/trim.tcl). A faster Vt of the
# same cell has the same footprint and pins, so a swap moves no wire and the
# extraction that the session read still holds. The procedures use ::block.
# Setup by cell flavour on a routed level: while the worst setup path is
# short of the margin (ps), its data cell with the longest delay that is not
# yet SLVT takes its SLVT twin, which has the same footprint and pins, so no
# wire moves. A swap that makes hold worse than before and negative is taken
# back, and that cell is left out. Clock cells and cells set dont_touch are
# left alone. Returns the number of cells swapped.
proc eco_setup_flavour {margin rounds} {
  set tried [dict create]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      break
    }
    set best ""
    set best_delay -1
    set previous ""
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      set arrival [get_property $ref arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set inst [$::block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $tried $name] &&
            ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && [[$iterm getNet] getSigType] ne "CLOCK"} {
          set master [$inst getMaster]
          set twin [regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL}]
          if {$twin ne [$master getName] && [[ord::get_db] findMaster $twin] ne "NULL"} {
            set delay [expr {$arrival - $previous}]
            if {$delay > $best_delay} {
              set best $inst
              set best_delay $delay
            }
          }
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      break
    }
    set hold [sta::worst_slack_cmd min]
    set master [$best getMaster]
    dict set tried [$best getName] 1
    $best swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL}]]
    set hold_now [sta::worst_slack_cmd min]
    if {$hold_now < 0 && $hold_now < $hold} {
      $best swapMaster $master
      continue
    }
    incr swaps
  }
  return $swaps
}

# Pins over their slew limit, from report_check_types; a line of the report
# that is neither a header nor a violator stops the session
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin|-+$|Pin +Limit|Corner|Mode)} $line] ||
        [regexp {^[A-Za-z ]+:} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "eco: unread line of the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Slew by cell flavour on a routed level: the cell that drives a pin over
# its limit takes its SLVT twin (same footprint and pins, so no wire moves),
# unless that makes hold worse than before and negative. Returns the pins
# still over their limit.
proc eco_slew_flavour {} {
  set tried [dict create]
  for {set round 0} {$round < 20} {incr round} {
    set swapped 0
    foreach name [eco_slew_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq ""} {
        continue
      }
      set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL}]]
      if {$twin eq "NULL" || $twin eq $master} {
        continue
      }
      set hold [sta::worst_slack_cmd min]
      $inst swapMaster $twin
      if {[sta::worst_slack_cmd min] < 0 && [sta::worst_slack_cmd min] < $hold} {
        $inst swapMaster $master
        continue
      }
      puts "eco: [$inst getName] [$master getName] to [$twin getName] for the slew at $name"
      incr swapped
    }
    if {$swapped == 0} {
      break
    }
  }
  return [eco_slew_violators]
}

# Setup, then slew, by flavour; fails if a cell was added, removed or given
# another footprint. Returns the number of cells that changed flavour.
proc flavour_after_route {margin} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  # repair_timing -sequence vt_swap crashed in this session (segmentation
  # fault on top run 9), so the swaps are made along the worst path, at
  # most one cell a round.
  eco_setup_flavour $margin 400
  set over [eco_slew_flavour]
  puts "eco: [llength $over] pins over their slew limit after the flavour swaps: $over"
  set swapped 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "eco: $name was added after the route"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$new eq $old} {
      continue
    }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] ||
        [lsort [lmap m [$new getMTerms] {$m getName}]] ne [lsort [lmap m [$old getMTerms] {$m getName}]]} {
      error "eco: $name went from [$old getName] to [$new getName], another footprint"
    }
    incr swapped
  }
  if {[llength [$::block getInsts]] != [dict size $masters]} {
    error "eco: instances were removed after the route"
  }
  puts "eco: $swapped cells changed flavour after the route"
  return $swapped
}
