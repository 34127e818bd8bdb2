source /opt/signoff/sdc.tcl

# SCAN CLOCKS
# The tester drives both clock ports with one 25 MHz waveform.
create_clock -name scan_clk -period 40.0 [get_ports clk]
create_clock -name scan_axil_clk -period 40.0 [get_ports axil_clk]
set_clock_uncertainty -setup 0.21 [get_clocks {scan_clk scan_axil_clk}]
set_clock_uncertainty -hold 0.04 [get_clocks {scan_clk scan_axil_clk}]

# The two ports may still differ by up to 0.2 ns at the block, added to the clock uncertainty.
set_clock_uncertainty -from [get_clocks scan_clk] -to [get_clocks scan_axil_clk] -setup 0.41
set_clock_uncertainty -from [get_clocks scan_clk] -to [get_clocks scan_axil_clk] -hold 0.24
set_clock_uncertainty -from [get_clocks scan_axil_clk] -to [get_clocks scan_clk] -setup 0.41
set_clock_uncertainty -from [get_clocks scan_axil_clk] -to [get_clocks scan_clk] -hold 0.24

# MODE
# Shift mode holds test_mode high, which bypasses the reset synchronizers and opens the
# clock gates. scan_en stays free and is timed as an input.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_transition 1.2 [current_design]

# SCAN PORTS
# Chain 7 holds the AXI-domain registers.
set core_arrival [at_mean_arrival scan_clk]
set axil_arrival [at_mean_arrival scan_axil_clk]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 15.0 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 15.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$axil_arrival -max 15.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_arrival -max 15.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_arrival -min 0.0 [get_ports {scan_out[7]}]

# STREAM PORTS
# The tester holds the functional pins with the timing of the scan pins.
set stream_inputs [get_ports {src_valid src_data[*] src_last cand_valid cand_data[*] rec_ready lvl_ready}]
set stream_outputs [get_ports {src_ready cand_ready rec_valid rec_data[*] rec_last rec_bg lvl_valid lvl_data[*] lvl_last}]
set_input_delay {*}$core_arrival -max 15.0 $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs
set_output_delay {*}$core_arrival -max 15.0 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# AXI4-LITE
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_arrival -max 15.0 $axil_inputs
set_input_delay {*}$axil_arrival -min 0.0 $axil_inputs
set_output_delay {*}$axil_arrival -max 15.0 $axil_outputs
set_output_delay {*}$axil_arrival -min 0.0 $axil_outputs

# RESETS
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_input_delay 0.0 -clock scan_clk [get_ports rst_n]
set_input_delay 0.0 -clock scan_axil_clk [get_ports axil_rst_n]
# Both resets are asynchronous to the clocks and reach the registers through the
# synchronizer bypass, so they get a bound in place of the clock's budget.
set_max_delay 7.0 -ignore_clock_latency -from $reset_inputs
# An asynchronous input has no hold requirement of its own.
set_false_path -hold -from $reset_inputs
