# SCAN FLOPS
# Every flop of the top's own logic becomes an SDFH of the same drive and Vt.
# The stages inside the synchronizer wrappers stay plain flops. SI is tied to
# D until scan_stitch.tcl builds the chains from the placed locations.

set block [ord::get_db_block]
set db [ord::get_db]
set sync_modules {pfp_sync pfp_reset_sync}

# OpenROAD renames a module per instance (pfp_sync_u_req_sync), so the
# wrapper is known by the prefix together with the instance's own name.
proc in_synchronizer {inst sync_modules} {
  set module [$inst getModule]
  while {$module ne "NULL" && ![$module isTop]} {
    set name [$module getName]
    set modinst [$module getModInst]
    foreach wrapper $sync_modules {
      if {$name eq $wrapper || ([string match "${wrapper}_*" $name] && [string match "*[$modinst getName]" $name])} {
        return 1
      }
    }
    set module [$modinst getParent]
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[in_synchronizer $inst $sync_modules]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {![$module isTop]} {
    $module addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {$kept == 0} {
  error "scan: no synchronizer flop found, so the wrappers cannot be told apart"
}
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
