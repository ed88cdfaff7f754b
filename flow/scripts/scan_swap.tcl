# Scan flop swap, run after the floorplan is initialized.
#
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour, except the stages
# of the synchronizers. SDFH has only QN, like the flop it replaces, so D,
# CLK and QN keep their nets. SE joins scan_en. SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZER INSTANCES
# Synthesis keeps the synchronizer modules (keep_synchronizers.tcl), so the
# netlist still names them, while the flat database only has instance paths.
# The paths of those modules' instances come from the netlist.
proc netlist_hierarchy {netlist} {
  set modules [dict create]
  set current ""
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> current]} {
      dict set modules $current {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set current ""
    } elseif {$current ne "" && [regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend modules $current [list $type $name]
    }
  }
  close $file
  return $modules
}

proc plain_module_name {name} {
  set plain [regsub {^\$paramod\$[^\\]*\\} $name {}]
  return [regsub {\$.*$} $plain {}]
}

proc synchronizer_paths {modules module prefix} {
  set paths {}
  foreach cell [dict get $modules $module] {
    lassign $cell type name
    if {![dict exists $modules $type]} {
      continue
    }
    set path [expr {$prefix eq "" ? $name : "$prefix/$name"}]
    set plain [plain_module_name $type]
    if {[string match {pfp_sync*} $plain] || [string match {pfp_reset_sync*} $plain]} {
      lappend paths $path
    } else {
      lappend paths {*}[synchronizer_paths $modules $type $path]
    }
  }
  return $paths
}

set modules [netlist_hierarchy $::env(RESULTS_DIR)/1_2_yosys.v]
set ::scan_sync_paths [synchronizer_paths $modules $::env(DESIGN_NAME) ""]
puts "scan: [llength $::scan_sync_paths] synchronizer instances kept out of scan"

proc in_synchronizer {name} {
  foreach path $::scan_sync_paths {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# SWAP
# swapMaster refuses a master with more pins, so the scan flop is a new
# instance under the old name, on the old nets.
proc replace_with_scan_flop {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[in_synchronizer [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    lappend unknown "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  replace_with_scan_flop $inst $scan_master $scan_enable
  incr swapped
}
if {[llength $unknown]} {
  error "scan: flops without a scan twin: [join [lrange $unknown 0 19] {, }]"
}
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer stages kept"
