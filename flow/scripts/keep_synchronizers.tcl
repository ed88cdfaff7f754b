# Synchronizer stages keep their own modules through flattening. Synthesis
# then can't merge or retime them, and the scan script finds them by module
# name in the netlist. slang names each module after its first instance
# (pfp_sync$pfp_part.u_sof_sync), the Verilog frontend after its parameters.
foreach module [tee -q -s result.string select -list-mod *] {
  set plain [regsub {^\$paramod\$[^\\]*\\} $module {}]
  set plain [regsub {\$.*$} [string trimleft $plain "\\"] {}]
  if {[string match {pfp_sync*} $plain] || [string match {pfp_reset_sync*} $plain]} {
    log "Keeping synchronizer module $module"
    setattr -mod -set keep_hierarchy 1 $module
  }
}
