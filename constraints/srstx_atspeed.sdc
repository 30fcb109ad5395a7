# srstx at-speed capture mode (launch on capture), in ps and fF

# Clocks, at the functional rate. The chains load and unload at the tester's
# rate, which shift mode times. Between the two, the chip's clock controller
# gives one clock a launch pulse and a capture pulse at its functional
# period while the other clock stays stopped, so each pattern tests the
# paths inside one clock.
create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_meas -period 2034.5 [get_ports clk_meas]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_meas}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_meas}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_meas}]
}

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views are typical only, so the macros carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Test controls. Test mode stays on through the whole pattern, and scan_en
# is low from at least one tester cycle before the launch pulse to at least
# one after the capture pulse; its fall is at the tester's rate and is timed
# in capture mode. Every flop then takes its functional input, and every
# clock gate follows its functional enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds both reset pins high through every at-speed pattern, as
# in shift, and in test mode each domain's reset follows its pin, so both
# resets stay inactive. Reset faults are screened by the capture patterns
# at the tester's rate.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_meas_n]

# Port drive and load. The driver is an RVT cell, so a tool that reads this
# file must load the RVT INVBUF library beside the LVT and SLVT ones.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. The
# tester applies and strobes the ports with the functional budgets.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set meas_clock [at_mean_arrival clk_meas]

# Command stream
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_clock -max 490 $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set_output_delay {*}$core_clock -max 490 [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cmd_ready]

# IFFT buffer
set ifft_outputs [get_ports {ifft_valid ifft_start_bin[*] ifft_data[*]}]
set_output_delay {*}$core_clock -max 400 $ifft_outputs
set_output_delay {*}$core_clock -min 0 $ifft_outputs
set_input_delay {*}$core_clock -max 400 [get_ports ifft_ready]
set_input_delay {*}$core_clock -min 0 [get_ports ifft_ready]

# Timing advance
set ta_outputs [get_ports {ta_valid ta_offset[*]}]
set_output_delay {*}$core_clock -max 445 $ta_outputs
set_output_delay {*}$core_clock -min 0 $ta_outputs

# Measurement stream on clk_meas
set meas_inputs [get_ports {meas_valid meas_data[*]}]
set_input_delay {*}$meas_clock -max 815 $meas_inputs
set_input_delay {*}$meas_clock -min 0 $meas_inputs
set_output_delay {*}$meas_clock -max 815 [get_ports meas_ready]
set_output_delay {*}$meas_clock -min 0 [get_ports meas_ready]

# Scan ports. Chain 15 runs on clk_meas and the others on clk_core.
set core_scan_inputs [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_scan_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core_clock -max 400 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$meas_clock -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$meas_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$meas_clock -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$meas_clock -min 0 [get_ports {scan_out[15]}]

# Crossings between clk_core and clk_meas

# Only the measurement FIFO (Gray pointers into two-flop synchronizers, and
# its words, read once the synchronized pointer shows them) and each
# domain's synchronized reset into the other domain's synchronizer cross.
# One clock pulses in an at-speed pattern, so no crossing launches and
# captures in the same pattern. The crossings keep the functional bound of
# one core period, with clock latency left out, and their hold checks are
# dropped, as in functional mode.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_meas] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_meas]
set_false_path -hold -from [get_clocks clk_meas] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_meas]
