# CLOCKS
# In test mode the SoC bypasses its divider, so both ports shift at 20 MHz on aligned edges.
create_clock -name clk_core -period 50.0 -waveform {0 25.0} [get_ports clk_core]
create_clock -name clk_cfg -period 50.0 -waveform {0 25.0} [get_ports clk_cfg]
set_clock_uncertainty -setup 0.39 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Integration limit: the SoC may skew its clk_core and clk_cfg branches by up to 0.15 ns.
# The allowance is added to the ordinary uncertainty on every path between the two clocks, both ways.
set_clock_uncertainty -setup 0.54 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.54 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# MODE
# Scan shift: every flop takes its scan input, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay


source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# CORE DOMAIN PORTS
set core_inputs [get_ports {rx_data[*] gem_tready rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {us_frame_strobe us_alloc_valid us_alloc_data[*] gem_tvalid gem_tdata[*] gem_tkeep[*] gem_tlast gem_tuser[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs

# CONTROL DOMAIN PORTS
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready rst_cfg_n}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*] irq_ploam irq_event scan_out[7]}]
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_input_delay {*}$cfg_clock -max 20.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg_clock -max 20.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs
set_output_delay {*}$cfg_clock -max 20.0 $cfg_outputs
