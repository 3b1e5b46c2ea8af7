# CLOCKS
create_clock -name clk_core -period 12.86 -waveform {0 6.43} [get_ports clk_core]
create_clock -name clk_cfg -period 25.72 -waveform {0 12.86} [get_ports clk_cfg]
set_clock_uncertainty -setup 0.39 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Integration limit: the SoC may skew its clk_core and clk_cfg branches by up to 0.15 ns.
# The allowance is added to the ordinary uncertainty on every path between the two clocks, both ways.
set_clock_uncertainty -setup 0.54 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.54 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# MODE
# Functional mode: scan shift off and reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# SERDES WORD
set_input_delay {*}$core_clock -min 0.0 [get_ports {rx_data[*]}]
set_input_delay {*}$core_clock -max 5.1 [get_ports {rx_data[*]}]

# FRAME STROBE AND ALLOCATION RECORDS
set upstream_ports [get_ports {us_frame_strobe us_alloc_valid us_alloc_data[*]}]
set_output_delay {*}$core_clock -min 0.0 $upstream_ports
set_output_delay {*}$core_clock -max 7.0 $upstream_ports

# GEM STREAM
set_input_delay {*}$core_clock -min 0.0 [get_ports gem_tready]
set_input_delay {*}$core_clock -max 5.8 [get_ports gem_tready]
set gem_outputs [get_ports {gem_tvalid gem_tdata[*] gem_tkeep[*] gem_tlast gem_tuser[*]}]
set_output_delay {*}$core_clock -min 0.0 $gem_outputs
set_output_delay {*}$core_clock -max 5.8 $gem_outputs

# AXI4-LITE AND INTERRUPTS
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*] irq_ploam irq_event}]
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_input_delay {*}$cfg_clock -max 12.9 $cfg_inputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs
set_output_delay {*}$cfg_clock -max 12.9 $cfg_outputs

# SCAN
# Held by case analysis here; their budgets are 40% of the period of the domain they feed.
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max 5.144 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg_clock -max 10.288 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 5.144 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -max 10.288 [get_ports {scan_out[7]}]

# RESETS
# rst_core_n and rst_cfg_n are asserted asynchronously and reach only the first stage of their two-flop synchronizer.
# Their wire delay is bounded to half a core period so that the release lands within a known cycle, and hold is not checked.
set_max_delay 6.43 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
