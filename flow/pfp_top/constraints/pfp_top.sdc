set core_period 952
set apb_period  10000

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set setup_uncertainty 29
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# TEST PINS
# The flow leaves both test pins free, so that hold repair also covers the
# shift paths and repair buffers test_mode, which reaches every partition and
# both reset synchronizers (1.6 ns of slew at global route while it was held).
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  # Functional mode: the reset synchronizers are in the path, not bypassed.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: no shift, so every scan flop captures its functional input.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs inside the partitions have only a typical view. They are present
# only when this file is read with the partitions' netlists for flat timing.
set typical_only [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_pclk]

# PIXEL STREAMS
set pix_inputs [get_ports pix_*]
set_input_delay {*}$core_arrival -max 340 $pix_inputs
set_input_delay {*}$core_arrival -min 0 $pix_inputs

# OUTPUT STREAM
set axis_outputs [get_ports {axis_tdata* axis_tvalid axis_tlast axis_tuser*}]
set_output_delay {*}$core_arrival -max 430 $axis_outputs
set_output_delay {*}$core_arrival -min 0 $axis_outputs
set_input_delay {*}$core_arrival -max 430 [get_ports axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports axis_tready]

# REGISTER PORT
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# TEST PORTS
# The chains shift only in shift mode, which holds their ports to its own
# budgets. Here each port gets a fifth of its clock's period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max [expr {$core_period / 5}] $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {$core_period / 5}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$apb_arrival -max [expr {$apb_period / 5}] [get_ports {scan_in[35]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_arrival -max [expr {$apb_period / 5}] [get_ports {scan_out[35]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[35]}]

# CROSSINGS
# Settings and status cross by request and acknowledge through two-flop
# synchronizers, and the data they qualify is held for the whole handshake.
# Every path between the clocks is bounded to one core period so that the
# data settles before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The handshake makes hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# RESETS
# core_rst_n asserts at any time and is released through the reset
# synchronizer, so it is bounded like a crossing instead of timed to a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Asserted asynchronously, so there is no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]

# PARTITION BOUNDARY
# Implementation only. The partitions' Liberty views leave OCV out of their
# hold arcs and give one clock-to-output arc, the late one, for early
# analysis too. Flat timing of top run 4 on partition run 7 found fast-corner
# hold 10 to 11 ps worse at the partition pins than the views, so the flow
# repairs hold into and out of the partitions with 12 ps more uncertainty.
# An uncertainty on a pin replaces the clock's for that pin, so the setup
# figure is given again.
if {[info exists ::env(SDC_TEST_PINS)] && $::env(SDC_TEST_PINS) eq "free"} {
  set boundary_hold_uncertainty [expr {$hold_uncertainty + 12}]
  set_clock_uncertainty -setup $setup_uncertainty [get_pins u_part*/core_clk]
  set_clock_uncertainty -hold $boundary_hold_uncertainty [get_pins u_part*/core_clk]
  set partition_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
  set boundary_registers {}
  foreach endpoint [get_fanout -from $partition_outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend boundary_registers [get_pins [get_full_name $cell]/CLK]
    }
  }
  if {[llength $boundary_registers]} {
    set_clock_uncertainty -setup $setup_uncertainty $boundary_registers
    set_clock_uncertainty -hold $boundary_hold_uncertainty $boundary_registers
  }
}
