source /opt/signoff/sdc.tcl

# CLOCKS
# Each fast domain captures on the pulse pair of its own clock, gated by its controller, and the clk_cfg
# registers capture on scan_clk. The clk_cfg port also carries scan_clk here: it clocks only the register that
# moves the clk_cfg scan mux, whose paths are timed at full rate in func mode.
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
create_clock -name clk_adc -period 8.332 [get_ports clk_adc]
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk clk_cfg}]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_dsp clk_adc}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_adc scan_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# A capture holds test_mode high.
set_case_analysis 1 [get_ports test_mode]
# A capture holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# The tester holds every reset released through a capture, and in test mode the ports drive the registers
# directly, so a reset edge is never timed against a capture pulse.
set_case_analysis 1 [get_ports {dsp_rst_n adc_rst_n cfg_rst_n}]

# Registers drive the scan-mux selects, and case analysis does not pass through registers. In capture mode the
# fast selects rest at 0, the controlled own clock, and the clk_cfg select at 1, scan_clk.
set_case_analysis 0 [get_pins {u_dsp_root.g_fast.u_scan_mux.u_cell/S u_adc_root.g_fast.u_scan_mux.u_cell/S}]
# The clk_cfg select follows test_mode, which is high.
set_case_analysis 1 [get_pins u_cfg_root.g_config.u_scan_mux.u_cell/S]

# scan_en holds every scan register on its functional input, so the scan inputs have no timing in this mode.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# Each controller's copy of test_mode has settled to 1 long before a capture, and it holds the idle gate open.
set_case_analysis 1 [get_pins {u_dsp_root.g_fast.u_controller.u_test_mode_sync.q*/Q
  u_adc_root.g_fast.u_controller.u_test_mode_sync.q*/Q}]

# ELECTRICAL AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DIGITIZER
set outside [at_mean_arrival clk_adc]
set_input_delay {*}$outside -max 3.75 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data[*] adc_valid}]

# STATION TIME AND SAMPLES
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 4.2 [get_ports {sta_time[*] sta_pps}]
set_input_delay {*}$outside -min 0.0 [get_ports {sta_time[*] sta_pps}]
set_output_delay {*}$outside -max 3.3 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data[*] out_valid}]

# CONFIGURATION AND TEST
# The clk_cfg registers capture on scan_clk, so the tester drives and strobes the AXI4-Lite and test ports on it.
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[*] scan_en test_mode}]
set tester_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid scan_out[*]}]
set_input_delay {*}$outside -max 16.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 16.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

# CLK_ADC TO CLK_DSP
# clk_adc is asynchronous to clk_dsp. Gray pointers, the aligner state and the clk_adc reset state enter clk_dsp
# through two-flop synchronizers. The bound keeps the bits of one Gray count within a period of each other, and
# the hold check has no phase relation to use.
set adc_to_dsp [get_cells {u_frame_buffer.write_side_sync.first_stage* u_frame_buffer.adc_state_sync.first_stage*
  u_registers.u_tracking_sync.first_stage*}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_adc] -to $adc_to_dsp
set_false_path -hold -from [get_clocks clk_adc] -to $adc_to_dsp

# The header queue entries are written in clk_adc and read in clk_dsp only after the synchronized queue pointer
# shows them, so they are held while read. The same bound and the cut hold check apply.
set header_queue [get_cells u_frame_buffer.entry*]
set_max_delay 8.0 -ignore_clock_latency -from $header_queue -to [get_clocks clk_dsp]
set_false_path -hold -from $header_queue -to [get_clocks clk_dsp]

# CLK_DSP TO CLK_ADC
# Gray pointers, the clk_dsp hand-over state and the idle-gate enable enter clk_adc through two-flop
# synchronizers, with the same bound and the same cut hold check.
set dsp_to_adc [get_cells {u_frame_buffer.read_side_sync.first_stage* u_frame_buffer.dsp_running_sync.first_stage*
  u_adc_root.g_fast.g_active_sync.u_active_sync.first_stage*}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to $dsp_to_adc
set_false_path -hold -from [get_clocks clk_dsp] -to $dsp_to_adc

# REGISTER PORT
# In capture mode the clk_cfg side of the register port runs on scan_clk, which has no phase relation to the
# clk_dsp pulses. Requests, responses and the reset states cross through registers that the receiving side
# samples twice before use, with the same bound and the same cut hold check.
set into_dsp [get_cells {u_registers.request_toggle_first* u_registers.request_write_first*
  u_registers.request_address_first* u_registers.request_wdata_first* u_registers.u_cfg_ready_sync.first_stage*}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks scan_clk] -to $into_dsp
set_false_path -hold -from [get_clocks scan_clk] -to $into_dsp

# Responses and the clk_dsp reset state cross the other way, into the clk_cfg registers on scan_clk.
set into_cfg [get_cells {u_axi_slave.response_toggle_first* u_axi_slave.response_error_first*
  u_axi_slave.response_rdata_first* u_axi_slave.u_dsp_ready_sync.first_stage*}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to $into_cfg
set_false_path -hold -from [get_clocks clk_dsp] -to $into_cfg

# SCAN OUTPUTS
# The tester strobes scan_out only while shifting, so a fast-domain register at the end of a chain is not
# observed in capture.
set_false_path -from [get_clocks {clk_dsp clk_adc}] -to [get_ports {scan_out[*]}]
