# Romansh-EQ top, scan shift mode (ps, fF)

# The tester shifts with scan_en high on both clock ports.
set_case_analysis 1 [get_ports scan_en]

# clocks
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The histogram SRAM has a typical view only, so its own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]
set port_delay [expr {$shift_period / 2}]

# compute chains and ports
set clk_inputs [get_ports {adc_valid adc_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports {dec_valid dec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# register port chain and ports
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set_input_delay {*}$cfg_outside -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_output_delay {*}$cfg_outside -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# asynchronous resets
# The resets reach only their synchronizers, as in the functional mode, with a clocked
# start for the timer and the same bound of one compute cycle. Hold is meaningless on an
# asynchronous pin.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay 903.3 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register port crossings
# The two clock trees are not balanced against each other, so the shift clocks stay
# unrelated, and no chain crosses between them. The register port crossings keep their
# functional bounds, and hold does not apply between unrelated clocks.
set_max_delay 1355 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 903.3 -ignore_clock_latency -from [get_clocks cfg_clk] \
  -to [get_pins u_cfg_port.u_request_sync.capture*/D]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1355 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 903.3 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins u_cfg_port.u_acknowledge_sync.capture*/D]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
