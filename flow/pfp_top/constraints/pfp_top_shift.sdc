set shift_period 10000
set core_period  952

# CLOCKS
# Both clock ports are driven at the shift rate by the tester.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins drive the resets directly, so the tester holds them.
set_case_analysis 1 [get_ports test_mode]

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

# PORTS
# Chain 35 and the register port are on apb_pclk, every other port on core_clk.
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[35]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[35]}]
set core_inputs [get_ports {core_rst_n pix_* axis_tready}]
set core_outputs [get_ports {axis_tdata* axis_tvalid axis_tlast axis_tuser*}]
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 2500 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2500 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$apb_arrival -max 2500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 2500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# CROSSINGS
# The functional handshakes between the clocks still exist in the netlist.
# They keep their bound of one core period so that shift mode times them no looser.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The handshake makes hold between the two clocks meaningless.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
