# Times in ps, capacitances in fF.

# MODE
# signoff sets SIGNOFF_MODE, and the flow PFP_MODE.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::PFP_MODE]} {
  set sdc_mode $::PFP_MODE
} elseif {[info exists ::env(PFP_MODE)]} {
  set sdc_mode $::env(PFP_MODE)
} else {
  set sdc_mode func
}
set signoff_session [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$sdc_mode ni {func shift}} {
  error "constraints.sdc: unknown mode $sdc_mode"
}

# CORE CLOCK
if {$sdc_mode eq "func"} {
  set core_period 952
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# The implementation flow sets PFP_TEST_PINS_FREE and leaves both pins free,
# so that repair buffers the scan enable tree and mends hold on the shift
# paths too. signoff and the reports hold them in every mode.
set test_pins_free [expr {!$signoff_session &&
  [info exists ::env(PFP_TEST_PINS_FREE)] && $::env(PFP_TEST_PINS_FREE)}]
if {!$test_pins_free && $sdc_mode eq "func"} {
  # Functional operation keeps the scan multiplexers on D and the clock-gate test enables off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation keeps the test bypasses off.
  set_case_analysis 0 [get_ports test_mode]
} elseif {!$test_pins_free} {
  # Shift mode moves data along the chains, with every clock gate held open.
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds test_mode through shift.
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICAL
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
# The Liberty views are written without a driving cell (PFP_VIEW_SDC),
# because write_timing_model counts it into every arc.
if {!([info exists ::env(PFP_VIEW_SDC)] && $::env(PFP_VIEW_SDC))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $data_outputs

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
# The top owns 55% of the period outside the partition, counted from the
# mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {round(0.55 * $core_period)}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
