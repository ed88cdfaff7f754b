# INPUTS
# The SDC defaults to the one written beside the database, and the
# parasitics to placement estimates where no SPEF is given.
set flow [file dirname [file normalize [info script]]]
set repo [file dirname [file dirname $flow]]
set database $::env(TOP_DB)
set sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "[file rootname $database].sdc"}]
set views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "$repo/build/views"}]
set out [expr {[info exists ::env(COUNT_DIR)] ? $::env(COUNT_DIR) : [pwd]}]
foreach file [list $database $sdc $views/pfp_part_fast.lib] {
  if {![file exists $file]} {
    error "count: $file not found"
  }
}
file mkdir $out

# LIBRARIES AND DATABASE
# Only the fast corner is read, as hold is closest there.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_%sVT_FF_nldm_211120.lib.gz INVBUF_%sVT_FF_nldm_220122.lib.gz OA_%sVT_FF_nldm_211120.lib.gz
                 SIMPLE_%sVT_FF_nldm_211120.lib.gz SEQ_%sVT_FF_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $views/pfp_part_fast.lib
read_db $database
read_sdc $sdc
if {[info exists ::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
source $flow/clock_procs.tcl

set ::block [ord::get_db_block]
set dbu [$::block getDbUnitsPerMicron]

# NAMES
# A leaf name is the part after the last unescaped slash; a unit is the
# instance below the top with its index dropped (gen_bank[3].u_bank is
# gen_bank).
proc leaf_name {name} {
  return [lindex [split [string map {"\\/" "%"} $name] /] end]
}

proc unit_of {name} {
  set parts [split [string map {"\\/" "%"} $name] /]
  if {[llength $parts] == 1} {
    return pfp_top
  }
  regsub {\\\[[0-9]+\\\]\.u_[a-z]+$} [lindex $parts 0] {} unit
  return $unit
}

proc base_name {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# CELL KINDS
# Every cell must fall under one of these rules. An unknown name stops the
# count, because a new source of cells would otherwise hide among the logic.
set kinds {
  partition "partitions (pfp_part)"
  fill "fill and decap"
  tap "tap cells"
  endcap "row end cells"
  logic "logic from synthesis"
  flop "flops"
  gate "clock gates"
  tie "tie cells"
  port "port buffers (input*, output*, scan_*_buffer)"
  place "placement repair buffers (place*)"
  wire "wire repeaters (wire*)"
  slew "slew and fanout buffers (load_slew*)"
  rebuffer "setup rebuffering (rebuffer*, split*)"
  hold "hold buffers (hold*)"
  trunk "clock trunk and taps (clk_*)"
  tree "clock tree leaves (clkbuf*)"
  load "clock tree dummy loads (clkload*)"
  latency "clock tree delay buffers (delaybuf*)"
  balance "clock balance chains (clk_delay_*)"
  eco_balance "ECO clock chains (clk_eco_delay_*)"
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set leaf [leaf_name [$inst getName]]
  if {[$master isBlock]} {
    return partition
  } elseif {[$master isFiller]} {
    return fill
  } elseif {[string match TAPCELL* $cell]} {
    return [expr {[string match PHY_EDGE_ROW_* $leaf] ? "endcap" : "tap"}]
  } elseif {[string match TIE* $cell]} {
    return tie
  } elseif {[string match ICG* $cell]} {
    return gate
  } elseif {[is_flop $master]} {
    return flop
  } elseif {[regexp {^(input|output)[0-9]+$} $leaf] || [regexp {^scan_(in|out)_[0-9]+_buffer$} $leaf]} {
    return port
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    return hold
  } elseif {[regexp {^place[0-9]+$} $leaf]} {
    return place
  } elseif {[regexp {^wire[0-9]+$} $leaf]} {
    return wire
  } elseif {[regexp {^load_slew[0-9]+$} $leaf]} {
    return slew
  } elseif {[regexp {^(rebuffer|split|clone)[0-9]+$} $leaf]} {
    return rebuffer
  } elseif {[regexp {^clk_eco_delay_[0-9]+$} $leaf]} {
    return eco_balance
  } elseif {[regexp {^clk_delay_[0-9]+$} $leaf]} {
    return balance
  } elseif {[regexp {^clk_(trunk_root|registers_[a-z_0-9]+|partitions_[a-z_0-9]+|feed_[a-z_0-9]+|tap_[0-9]+_[a-z_]+|part_[0-9]+)$} $leaf]} {
    return trunk
  } elseif {[regexp {^clkbuf_} $leaf]} {
    return tree
  } elseif {[regexp {^clkload[0-9]+$} $leaf]} {
    return load
  } elseif {[regexp {^delaybuf_[0-9]+} $leaf]} {
    return latency
  } elseif {[regexp {^_[0-9]+_$} $leaf]} {
    return logic
  }
  return ""
}

set count [dict create]
set area [dict create]
set unknown {}
set placed 0
set holds {}
foreach inst [$::block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    lappend unknown "[$inst getName] [[$inst getMaster] getName]"
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  }
  set master [$inst getMaster]
  dict incr count $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) \
    + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {$kind eq "hold"} {
    lappend holds $inst
  }
}
if {[llength $unknown]} {
  set file [open $out/unknown_cells.txt w]
  puts $file [join $unknown \n]
  close $file
  error "count: [llength $unknown] cells of no known kind, listed in $out/unknown_cells.txt"
}

puts "COUNT_BUFFERS [file normalize $database]"
puts ""
puts [format "%-44s %7s %10s" "cells" count "area um2"]
set standard 0
foreach {kind title} $kinds {
  set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  set cells [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  puts [format "%-44s %7d %10.1f" $title $number $cells]
  if {$kind ni {partition fill tap endcap}} {
    incr standard $number
  }
}
puts [format "%-44s %7d" "placed, all instances" $placed]
puts [format "%-44s %7d" "placed, without partitions, fill, taps, ends" $standard]

# CLOCK DOMAINS AND TAPS
# A flop's domain is the clock port above it, through buffers, inverters and
# clock gates, and its tap the clock_trunk.tcl driver above it.
set ::clock_balanced [dict create]
foreach inst [$::block getInsts] {
  if {[regexp {^clk_(tap_[0-9]+_[a-z_]+|part_[0-9]+)$} [$inst getName]]} {
    dict set ::clock_balanced [$inst getName] 1
  }
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    if {[info exists ::domain_memo([$net getName])]} {
      return $::domain_memo([$net getName])
    }
    foreach bterm [$net getBTerms] {
      return [set ::domain_memo([$net getName]) [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach input {A CLK} {
      set iterm [[$driver getInst] findITerm $input]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  error "count: no clock port above [$inst getName]"
}

# PATH ENDS
# The start points behind a net and the end points ahead of it, through
# buffers and logic, as short descriptions (flop unit domain pin, port class,
# partition pin class, tie), memoized per net.
proc port_class {name} {
  foreach {pattern class} {pix_* pix scan_in* scan_in scan_out* scan_out scan_en scan_en test_mode test_mode
                           apb_* apb axis_* axis core_rst_n reset core_clk clock} {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return $name
}

proc flop_end {inst pin} {
  set master [$inst getMaster]
  set sync [expr {[string match DFF* [$master getName]] ? "sync" : "scan"}]
  return [list flop [unit_of [$inst getName]] [clock_domain $inst] $sync $pin]
}

proc net_starts {net} {
  set name [$net getName]
  if {[info exists ::start_memo($name)]} {
    return $::start_memo($name)
  }
  set ::start_memo($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [port_class [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [list part [base_name $pin]]
    } elseif {[is_flop $master]} {
      lappend found [flop_end $inst $pin]
    } elseif {[string match TIE* [$master getName]]} {
      lappend found [list tie]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[net_starts [$input getNet]]
        }
      }
    }
  }
  return [set ::start_memo($name) [lsort -unique $found]]
}

proc net_ends {net} {
  set name [$net getName]
  if {[info exists ::end_memo($name)]} {
    return $::end_memo($name)
  }
  set ::end_memo($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [port_class [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [list part [base_name $pin]]
    } elseif {[is_flop $master]} {
      lappend found [flop_end $inst $pin]
    } elseif {[string match ICG* [$master getName]]} {
      lappend found [list gate [unit_of [$inst getName]] $pin]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_ends [$output getNet]]
        }
      }
    }
  }
  return [set ::end_memo($name) [lsort -unique $found]]
}

# HOLD BUFFER CLASSES
# A buffer takes the first class whose rule its start and end points meet.
# Paths from core_rst_n (no hold check) and the unconstrained test pins can
# share a cone with a timed path, so those pins count only where no other
# register starts.
set classes {
  scan "scan shift (SI pins, scan_in and scan_out ports)"
  pix_bank "pixel ports into the banks"
  bank_part "banks into the partitions"
  part_top "partition outputs into top registers"
  crossing "clock-domain crossings (xfer synchronizers)"
  reset_test "resets and test pins (reset synchronizers)"
  top_part "top registers into the partitions"
  ports "APB and axis ports"
  top_top "top register to top register"
}

proc any {list pattern} {
  foreach item $list {
    if {[string match $pattern $item]} {
      return 1
    }
  }
  return 0
}

proc hold_class {starts ends} {
  if {[any $ends {flop * SI}] || [any $ends {port scan_out}] || [any $ends {part scan_in}]
      || [any $starts {port scan_in}] || [any $starts {part scan_out}]} {
    return scan
  }
  if {[any $starts {port pix}] && [any $ends {flop gen_bank *}]} {
    return pix_bank
  }
  if {[any $starts {flop gen_bank *}] && [any $ends {part *}]} {
    return bank_part
  }
  if {[any $starts {part *}] && [any $ends {flop *}]} {
    return part_top
  }
  set start_domains [lsort -unique [lmap item $starts {
    expr {[lindex $item 0] eq "flop" ? [lindex $item 2] : [continue]}
  }]]
  set end_domains [lsort -unique [lmap item $ends {
    expr {[lindex $item 0] eq "flop" ? [lindex $item 2] : [continue]}
  }]]
  if {[llength [lsort -unique [concat $start_domains $end_domains]]] > 1
      || [any [concat $starts $ends] {flop u_s*_xfer * sync *}]} {
    return crossing
  }
  set other_flops [llength [lmap item $starts {
    expr {[lindex $item 0] eq "flop" && ![string match u_*_reset_sync [lindex $item 1]] ? 1 : [continue]}
  }]]
  if {([any $starts {port reset}] || [any $starts {port test_mode}] || [any $starts {port scan_en}]
      || [any $starts {flop u_*_reset_sync *}]) && !$other_flops} {
    return reset_test
  }
  if {[any $starts {flop *}] && [any $ends {part *}]} {
    return top_part
  }
  if {[any $starts {port apb}] || [any $starts {port axis}] || [any $ends {port apb}] || [any $ends {port axis}]} {
    return ports
  }
  if {[any $starts {flop *}] && [any $ends {flop *}]} {
    return top_top
  }
  return ""
}

proc units {list} {
  return [join [lsort -unique [lmap item $list {
    expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [join [lrange $item 0 1] :]}
  }]] ,]
}

set members [dict create]
set groups [dict create]
set unclassified {}
set file [open $out/hold_buffers.tsv w]
puts $file "buffer\tcell\tclass\tstarts\tends"
foreach inst $holds {
  set starts [net_starts [[$inst findITerm A] getNet]]
  set ends [net_ends [[$inst findITerm Y] getNet]]
  set class [hold_class $starts $ends]
  if {$class eq ""} {
    lappend unclassified "[$inst getName]\t[units $starts]\t[units $ends]"
    continue
  }
  dict lappend members $class $inst
  dict incr groups "$class\t[units $starts]\t[units $ends]"
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\t$class\t[units $starts]\t[units $ends]"
}
close $file
set file [open $out/hold_groups.tsv w]
puts $file "buffers\tclass\tstarts\tends"
foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts $file "$number\t$group"
}
close $file
if {[llength $unclassified]} {
  set file [open $out/hold_unclassified.tsv w]
  puts $file [join $unclassified \n]
  close $file
  error "count: [llength $unclassified] hold buffers in no class, listed in $out/hold_unclassified.tsv"
}

puts ""
puts [format "%-52s %7s" "hold buffers by path" count]
foreach {class title} $classes {
  set number [expr {[dict exists $members $class] ? [llength [dict get $members $class]] : 0}]
  puts [format "%-52s %7d" $title $number]
}
puts [format "%-52s %7d" "all (hold_buffers.tsv, hold_groups.tsv)" [llength $holds]]

# HOLD BUFFER CELLS
set cells [dict create]
set hold_area 0.0
foreach inst $holds {
  set master [$inst getMaster]
  dict incr cells [$master getName]
  set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts ""
puts [format "%-52s %7s" "hold buffer cells" count]
foreach {cell number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
  puts [format "%-52s %7d" $cell $number]
}
puts [format "%-52s %7.1f" "area, um2" $hold_area]

# The database doesn't record the margin that it was repaired at, so a run
# older than the checkout's cts.mk needs HOLD_SLACK_MARGIN given.
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set margin_source "HOLD_SLACK_MARGIN"
} else {
  set file [open $flow/cts.mk]
  if {![regexp {HOLD_SLACK_MARGIN\s*=\s*([0-9.]+)} [read $file] -> margin]} {
    error "count: no HOLD_SLACK_MARGIN in $flow/cts.mk"
  }
  close $file
  set margin_source $flow/cts.mk
}

# Hold buffers ahead of an end point, through any buffer
proc hold_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    if {[regexp {^hold[0-9]+$} [leaf_name [[$driver getInst] getName]]]} {
      lappend chain [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc buffers_for {need delay} {
  return [expr {$need > 0 ? int(ceil($need / $delay)) : 0}]
}

# HOLD BUFFER DELAY AND SLACK
# Delay of each hold buffer at the fast corner, and for every end point that
# a chain of them feeds directly, the chain's length, its delay and the
# end point's hold slack.
puts ""
report_worst_slack -min -digits 1
if {[llength $holds] == 0} {
  puts "no hold buffers"
} else {
  set delays {}
  foreach inst $holds {
    set name [$inst getName]
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_min_rise] \
      - [get_property [get_pins $name/A] arrival_min_rise]}]
  }
  set mean_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

  set endpoints [dict create]
  foreach inst $holds {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_buffer [$load getMaster]]} {
        dict set endpoints "[$load getName]/[[$iterm getMTerm] getName]" $iterm
      }
    }
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      dict set endpoints [$bterm getName] [$inst findITerm Y]
    }
  }
  set lengths [dict create]
  set chain_delay 0.0
  set slacks {}
  set class_of [dict create]
  dict for {class insts} $members {
    foreach inst $insts {
      dict set class_of [$inst getName] $class
    }
  }
  set class_ends [dict create]
  dict for {pin iterm} $endpoints {
    set chain [hold_chain $iterm]
    dict incr lengths [llength $chain]
    set class [dict get $class_of [[lindex $chain 0] getName]]
    set delay 0.0
    foreach link $chain {
      set name [$link getName]
      set delay [expr {$delay + [get_property [get_pins $name/Y] arrival_min_rise] \
        - [get_property [get_pins $name/A] arrival_min_rise]}]
    }
    set object [expr {[string first / $pin] >= 0 ? [get_pins $pin] : [get_ports $pin]}]
    dict lappend class_ends $class [list [llength $chain] $delay [get_property $object slack_min] $pin]
    set chain_delay [expr {$chain_delay + $delay}]
    lappend slacks [get_property $object slack_min]
  }
  set slacks [lsort -real $slacks]
  puts ""
  puts [format "%-52s %7.1f" "hold buffer delay at FF, mean, ps" $mean_delay]
  puts [format "%-52s %7d" "end points fed by a hold chain" [dict size $endpoints]]
  puts [format "%-52s %7.1f" "hold chain delay per end point, mean, ps" [expr {$chain_delay / [dict size $endpoints]}]]
  foreach {length number} [lsort -stride 2 -index 0 -integer $lengths] {
    puts [format "%-52s %7d" "end points behind $length hold buffers" $number]
  }
  puts [format "%-52s %7.1f" "their FF hold slack, least, ps" [lindex $slacks 0]]
  puts [format "%-52s %7.1f" "their FF hold slack, median, ps" [lindex $slacks [expr {[llength $slacks] / 2}]]]
  puts [format "%-52s %7d" "their FF hold slack under [expr {$margin + 5}] ps" \
    [llength [lmap slack $slacks {expr {$slack < $margin + 5.0 ? $slack : [continue]}}]]]

  # The slack that an end point would have without its chain is its slack less
  # the chain's delay. From it and the mean buffer delay, the buffers needed
  # at the flow's margin and at none are estimated; the first should come
  # close to the buffers in place.
  set model_totals [dict create]
  puts ""
  puts [format "%-44s %6s %7s %7s %7s %7s %7s %7s" "end points by class of the last hold buffer" \
    ends buffers "bare ps" "<0 ps" "at $margin" "at 5" "at 0"]
  foreach {class title} $classes {
    if {![dict exists $class_ends $class]} {
      continue
    }
    set entries [dict get $class_ends $class]
    set buffers 0
    set bare {}
    set at_margin 0
    set at_zero 0
    set at_five 0
    foreach entry $entries {
      lassign $entry length delay slack
      incr buffers $length
      set without [expr {$slack - $delay}]
      lappend bare $without
      incr at_margin [buffers_for [expr {$margin - $without}] $mean_delay]
      incr at_zero [buffers_for [expr {-$without}] $mean_delay]
      incr at_five [buffers_for [expr {5.0 - $without}] $mean_delay]
    }
    set bare [lsort -real $bare]
    set negative [llength [lmap value $bare {expr {$value < 0 ? 1 : [continue]}}]]
    puts [format "%-44s %6d %7d %7.1f %7d %7d %7d %7d" [string range $title 0 43] [llength $entries] $buffers \
      [lindex $bare [expr {[llength $bare] / 2}]] $negative $at_margin $at_five $at_zero]
    foreach {key value} [list buffers $buffers margin $at_margin five $at_five zero $at_zero] {
      dict incr model_totals $key $value
    }
  }
  puts [format "%-44s %6s %7d %7s %7s %7d %7d %7d" all "" [dict get $model_totals buffers] "" "" \
    [dict get $model_totals margin] [dict get $model_totals five] [dict get $model_totals zero]]
  puts "(bare ps: median slack without the chain; <0 ps: end points that need a buffer at no margin;"
  puts " at $margin, 5, 0: buffers estimated at the flow's margin of $margin ps ($margin_source), at 5 ps and at none)"

  # PIXEL PORT REGISTERS
  # The pixel ports' minimum input delay of 0 counts from the clock at the
  # SDC's reference pin, so the bank registers that clock later than it need
  # the difference in data delay.
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![dict exists $class_ends pix_bank]} {
    puts ""
    puts "pixel ports: no hold buffers"
  } elseif {[regexp {reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{pix_} $text -> reference]} {
    set reference_time [get_property [get_pins $reference] arrival_min_rise]
    set leads {}
    set plain {}
    foreach entry [dict get $class_ends pix_bank] {
      set capture [file dirname [lindex $entry 3]]
      if {![is_flop [[$::block findInst $capture] getMaster]]} {
        continue
      }
      lappend leads [expr {[get_property [get_pins $capture/CLK] arrival_max_rise] - $reference_time}]
      lappend plain [expr {[get_property [get_pins $capture/CLK] arrival_min_rise] - $reference_time}]
    }
    set leads [lsort -real $leads]
    set plain [lsort -real $plain]
    puts ""
    puts "pixel port reference pin $reference, FF clock arrival [format %.1f $reference_time] ps"
    puts [format "%-52s %7.1f %7.1f %7.1f" "bank register clock after it, early, least mean most" [lindex $plain 0] \
      [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}] [lindex $plain end]]
    puts [format "%-52s %7.1f %7.1f %7.1f" "bank register clock after it, late, least mean most" [lindex $leads 0] \
      [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [lindex $leads end]]
  } else {
    puts ""
    puts "pixel ports: no reference pin in $sdc, clock lead not measured"
  }
}

# SCAN LINKS
# Each SI pin back to the flop or port that shifts into it, with the tap of
# both flops, the capture clock's lead at the fast corner (early arrivals)
# and the SI pin's hold slack without the link's hold buffers.
proc flop_behind {iterm} {
  set holds 0
  set delay 0.0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $holds $delay]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list $inst $holds $delay]
    }
    if {[regexp {^hold[0-9]+$} [leaf_name [$inst getName]]]} {
      incr holds
      set name [$inst getName]
      set delay [expr {$delay + [get_property [get_pins $name/Y] arrival_min_rise] \
        - [get_property [get_pins $name/A] arrival_min_rise]}]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "count: no driver behind [[$iterm getInst] getName]/SI"
}

set links [dict create]
set file [open $out/scan_links.tsv w]
puts $file "capture\tlaunch\tcapture_tap\tlaunch_tap\tlead_ps\thold_buffers\tbare_slack_ps"
foreach inst [$::block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![is_flop [$inst getMaster]]} {
    continue
  }
  lassign [flop_behind $si] launch buffers delay
  set bare [expr {[get_property [get_pins [$inst getName]/SI] slack_min] - $delay}]
  set capture_tap [clock_driver_of [$inst findITerm CLK]]
  set capture_time [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  if {[string match scan_in* $launch]} {
    set key port
    set launch_name $launch
    set launch_tap port
    set skew 0.0
  } elseif {[is_flop [$launch getMaster]]} {
    set launch_name [$launch getName]
    set launch_tap [clock_driver_of [$launch findITerm CLK]]
    set skew [expr {$capture_time - [get_property [get_pins $launch_name/CLK] arrival_min_rise]}]
    set key [expr {$capture_tap eq "" ? "untapped" : $launch_tap eq $capture_tap ? "same" : "across"}]
  } else {
    error "count: [$inst getName]/SI is driven by [$launch getName], not a flop or port"
  }
  dict lappend links $key [list $skew $buffers $bare]
  puts $file "[$inst getName]\t$launch_name\t$capture_tap\t$launch_tap\t[format %.1f $skew]\t$buffers\t[format %.1f $bare]"
}
close $file

puts ""
puts [format "%-30s %6s %9s %8s %9s %8s %8s %8s %8s" "scan links" links buffered buffers "|lead| ps" "max ps" \
  "bare ps" "<$margin ps" "<0 ps"]
foreach {key title} {same "launch and capture on one tap" across "across taps" untapped "capture flop under no tap"
                     port "from a scan_in port"} {
  if {![dict exists $links $key]} {
    continue
  }
  set entries [dict get $links $key]
  set skews [lmap entry $entries {lindex $entry 0}]
  set buffers [lmap entry $entries {lindex $entry 1}]
  set bare [lsort -real [lmap entry $entries {lindex $entry 2}]]
  set buffered [llength [lmap count $buffers {expr {$count > 0 ? 1 : [continue]}}]]
  set short [llength [lmap value $bare {expr {$value < $margin ? 1 : [continue]}}]]
  set failing [llength [lmap value $bare {expr {$value < 0 ? 1 : [continue]}}]]
  puts [format "%-30s %6d %9d %8d %9.1f %8.1f %8.1f %8d %8d" $title [llength $entries] $buffered \
    [tcl::mathop::+ {*}$buffers] [expr {[tcl::mathop::+ {*}[lmap skew $skews {expr {abs($skew)}}]] / [llength $skews]}] \
    [tcl::mathfunc::max {*}$skews] [lindex $bare [expr {[llength $bare] / 2}]] $short $failing]
}

# CLOCK DELAY CHAINS
# A balance chain ends at the tap, partition driver or trunk entry that it
# delays; an ECO chain starts at the driver after which it was placed.
set chains [dict create]
foreach inst [$::block getInsts] {
  set leaf [leaf_name [$inst getName]]
  if {[regexp {^clk_delay_[0-9]+$} $leaf]} {
    set target $inst
    while {[regexp {^clk_delay_[0-9]+$} [$target getName]]} {
      set loads [lmap iterm [[[$target findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
      }]
      if {[llength $loads] != 1} {
        error "count: [$target getName] drives [llength $loads] cells, not one"
      }
      set target [lindex $loads 0]
    }
    dict lappend chains "[$target getName] balance" $inst
  } elseif {[regexp {^clk_eco_delay_[0-9]+$} $leaf]} {
    set source $inst
    while {[regexp {^clk_eco_delay_[0-9]+$} [$source getName]]} {
      set source [[[[$source findITerm A] getNet] getFirstOutput] getInst]
    }
    dict lappend chains "[$source getName] eco" $inst
  }
}
puts ""
puts [format "%-34s %7s %7s %s" "clock delay chains" balance eco "flavours"]
set totals {balance 0 eco 0}
foreach target [lsort -unique [lmap key [dict keys $chains] {lindex $key 0}]] {
  set numbers {}
  set flavours [dict create]
  foreach source {balance eco} {
    set buffers [expr {[dict exists $chains "$target $source"] ? [dict get $chains "$target $source"] : {}}]
    lappend numbers [llength $buffers]
    dict incr totals $source [llength $buffers]
    foreach buffer $buffers {
      regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] {} flavour
      dict incr flavours $flavour
    }
  }
  puts [format "%-34s %7d %7d %s" $target {*}$numbers [join [lmap {flavour number} $flavours {expr {"$number $flavour"}}] ", "]]
}
puts [format "%-34s %7d %7d" "all" {*}[dict values $totals]]
