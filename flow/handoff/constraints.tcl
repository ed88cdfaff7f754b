set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# LIBRARIES
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# DESIGN
read_db $::env(HANDOFF_DB)
read_spef -corner slow $out/${design}_slow.spef
read_spef -corner fast $out/${design}_fast.spef

# CONSTRAINTS
# The top's flow configuration exports SDC_TEST_PINS=free, which leaves the
# test pins untimed for repair. It is removed here so that the hand-off SDC
# holds them as sign-off does. SIGNOFF_MODE does the same in the partition's
# SDC and picks the mode.
unset -nocomplain ::env(SDC_TEST_PINS)
unset -nocomplain ::env(PFP_VIEW_SDC)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $out/${design}_$mode.sdc

# Both test pins must be held in the written SDC.
set handle [open $out/${design}_$mode.sdc]
set written [read $handle]
close $handle
foreach pin {scan_en test_mode} {
  if {![regexp "set_case_analysis \\d \\\[get_ports \\{$pin\\}\\\]" $written]} {
    file delete $out/${design}_$mode.sdc
    error "constraints.tcl: $pin is not held in the $mode SDC"
  }
}
