# srstx scan capture mode, in ps and fF

# Clocks, both from the tester at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_meas -period 10000 [get_ports clk_meas]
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

# Capture: test mode holds the reset bypass. The clock gates' test enable
# is scan_en itself, which is timed below with both reset pins.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load. The driver is an RVT cell, so a tool that reads this
# file must load the RVT INVBUF library beside the LVT and SLVT ones.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set meas_clock [at_mean_arrival clk_meas]

# Test controls. scan_en reaches the scan flops and clock gates of both
# clocks. In test mode each reset pin reaches the registers of its own
# clock through the bypass, and the clear synchronizer of the other clock's
# side of the measurement FIFO. Each is timed against both clocks.
set test_controls [get_ports {scan_en rst_core_n rst_meas_n}]
set_input_delay {*}$core_clock -max 3000 $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls
set_input_delay {*}$meas_clock -max 3000 -add_delay $test_controls
set_input_delay {*}$meas_clock -min 0 -add_delay $test_controls

# The tester holds these pins at least the hold budget after each clock's
# own edge, and the mean arrivals of the two clocks lie 130 ps apart at SS.
# A hold check from one clock's edge to the other clock's registers asks
# for that offset on top, so those are dropped like the other hold checks
# between the clocks. Setup keeps the tester's period across the clocks.
set_false_path -hold -from [get_clocks clk_core] -through $test_controls -to [get_clocks clk_meas]
set_false_path -hold -from [get_clocks clk_meas] -through $test_controls -to [get_clocks clk_core]

# Scan chains. Chain 15 runs on clk_meas and the others on clk_core.
set core_scan_inputs [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_scan_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$meas_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$meas_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$meas_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$meas_clock -min 0 [get_ports {scan_out[15]}]

# Functional ports, applied and strobed by the tester in capture
set core_inputs [get_ports {cmd_valid cmd_data[*] ifft_ready}]
set core_outputs [get_ports {cmd_ready ifft_valid ifft_start_bin[*] ifft_data[*] ta_valid ta_offset[*]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set meas_inputs [get_ports {meas_valid meas_data[*]}]
set_input_delay {*}$meas_clock -max 3000 $meas_inputs
set_input_delay {*}$meas_clock -min 0 $meas_inputs
set_output_delay {*}$meas_clock -max 3000 [get_ports meas_ready]
set_output_delay {*}$meas_clock -min 0 [get_ports meas_ready]

# Crossings between clk_core and clk_meas

# The two tester clocks have no set phase. The functional crossings (the
# measurement FIFO and the synchronized resets) keep the bound of
# functional mode, written from each clock's registers so that the test
# controls above keep the tester's period, and their hold checks are
# dropped.
set core_registers [all_registers -clock clk_core]
set meas_registers [all_registers -clock clk_meas]
set_max_delay 889 -ignore_clock_latency -from $meas_registers -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from $core_registers -to [get_clocks clk_meas]
set_false_path -hold -from $meas_registers -to [get_clocks clk_core]
set_false_path -hold -from $core_registers -to [get_clocks clk_meas]
