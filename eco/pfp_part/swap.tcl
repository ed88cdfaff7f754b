source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(ECO_KIT)/setRC.tcl
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL
set block [ord::get_db_block]
set db [ord::get_db]
eco_read_kit

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [eco_banned_count]

# RESIZE
# Another drive of the same cell, in the same flavour, where the kit still
# allows one: the smallest drive at least as strong, else the strongest.
proc drive_strength {suffix} {
  scan "0[string map {p .} [string range $suffix 1 end]]" %f strength
  return $strength
}

proc other_drive {master_name} {
  if {![regexp {^(.+?)(x[0-9p]+)_ASAP7_75t_(R|L|SL)$} $master_name -> base drive flavour]} {
    return ""
  }
  set wanted [drive_strength $drive]
  set candidates {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[regexp "^${base}(x\[0-9p\]+)_ASAP7_75t_${flavour}\$" $name -> other] && [eco_allowed $name]} {
        lappend candidates [list [drive_strength $other] $name]
      }
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  foreach candidate $candidates {
    if {[lindex $candidate 0] >= $wanted} {
      return [lindex $candidate 1]
    }
  }
  return [lindex $candidates end 1]
}

# REBUILD
# A cell with no allowed drive is rebuilt as two allowed cells of its
# flavour: a side cell that takes one input group, and an output cell that
# takes the side cell's result with the other inputs and keeps the
# instance's name. Of the two AND pairs of an AOI221, the one with less
# slack goes straight into the output cell.
set rebuild_rules {
  AOI221 {AND2x2 AOI211x1}
  OAI221 {OA22x2 NAND2x1}
}

proc pair_slack {inst pair} {
  set slack 1e9
  foreach suffix {1 2} {
    set pin [get_pins [$inst getName]/$pair$suffix]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# Logic values of a Liberty function under the given pin values
proc lib_function {master_name pin pin_values} {
  set port [lindex [get_lib_pins */$master_name/$pin] 0]
  set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} [$port function] {$level(\1)}]
  set expression [string map {* && + ||} $expression]
  array set level $pin_values
  return [expr "($expression) ? 1 : 0"]
}

# Every input pattern of the banned cell against the pair that replaces it
proc check_rebuild {old side_master side_map side_output new_master new_map} {
  set inputs [lsort -unique [lmap pin [get_lib_pins */$old/*] {
    expr {[get_property $pin direction] eq "input" ? [get_property $pin name] : [continue]}
  }]]
  for {set pattern 0} {$pattern < (1 << [llength $inputs])} {incr pattern} {
    set values {}
    foreach pin $inputs bit [lrange [lreverse [split [format %016b $pattern] ""]] 0 [llength $inputs]-1] {
      lappend values $pin $bit
    }
    set side_values {}
    foreach {side_pin source} $side_map {
      lappend side_values $side_pin [dict get $values $source]
    }
    set side_value [lib_function $side_master $side_output $side_values]
    set new_values {}
    foreach {new_pin source} $new_map {
      lappend new_values $new_pin [expr {$source eq "@side" ? $side_value : [dict get $values $source]}]
    }
    if {[lib_function $new_master Y $new_values] != [lib_function $old Y $values]} {
      error "eco: $new_master after $side_master differs from $old at $values"
    }
  }
}

set resized {}
set rebuilt {}
set checked [dict create]
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $::eco_banned $old]} {
    continue
  }
  set name [$inst getName]
  set other [other_drive $old]
  if {$other ne ""} {
    $inst swapMaster [$db findMaster $other]
    lappend resized $name
    continue
  }

  regexp {^([A-Z0-9]+?)(x[0-9p]+)_ASAP7_75t_(R|L|SL)$} $old -> family drive flavour
  if {![dict exists $rebuild_rules $family]} {
    error "eco: no allowed cell of the function of $old ($name)"
  }
  lassign [dict get $rebuild_rules $family] side_cell output_cell
  set side_output Y
  set side_master "${side_cell}_ASAP7_75t_$flavour"
  set output_master "${output_cell}_ASAP7_75t_$flavour"
  foreach master [list $side_master $output_master] {
    if {![eco_allowed $master]} {
      error "eco: rebuild of $old needs $master, which is not allowed"
    }
  }

  # Pins of the old cell on each new cell, @side for the side cell's output
  if {$family eq "AOI221"} {
    set critical [expr {[pair_slack $inst A] <= [pair_slack $inst B] ? "A" : "B"}]
    set other_pair [expr {$critical eq "A" ? "B" : "A"}]
    set side_map [list A ${other_pair}1 B ${other_pair}2]
    set output_map [list A1 ${critical}1 A2 ${critical}2 B @side C C]
  } else {
    set side_map {A1 A1 A2 A2 B1 B1 B2 B2}
    set output_map {A @side B C}
  }
  set key [list $old $side_map $output_map]
  if {![dict exists $checked $key]} {
    check_rebuild $old $side_master $side_map $side_output $output_master $output_map
    dict set checked $key 1
  }

  set connections [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set side_net [odb::dbNet_create $block ${name}_eco_net]
  set side [odb::dbInst_create $block [$db findMaster $side_master] ${name}_eco]
  set output [odb::dbInst_create $block [$db findMaster $output_master] $name]
  foreach cell [list $side $output] {
    if {$module ne [$block getTopModule]} {
      $module addInst $cell
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  foreach {pin source} $side_map {
    [$side findITerm $pin] connect [dict get $connections $source]
  }
  [$side findITerm $side_output] connect $side_net
  foreach {pin source} $output_map {
    [$output findITerm $pin] connect [expr {$source eq "@side" ? $side_net : [dict get $connections $source]}]
  }
  [$output findITerm Y] connect [dict get $connections Y]
  foreach power {VDD VSS} {
    if {[dict exists $connections $power]} {
      [$side findITerm $power] connect [dict get $connections $power]
      [$output findITerm $power] connect [dict get $connections $power]
    }
  }
  lappend rebuilt $name ${name}_eco
}
global_connect

# RESULT
dict for {name number} $before {
  puts [format "eco: before, %5d %s" $number $name]
}
puts "eco: [llength $resized] instances resized, [expr {[llength $rebuilt] / 2}] rebuilt as two cells"
eco_require_no_banned swapped
eco_write_list $::env(RESULTS_DIR)/1_swap.insts [concat $resized $rebuilt]
orfs_write_db $::env(RESULTS_DIR)/1_swap.odb
