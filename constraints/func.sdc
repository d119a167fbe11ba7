source /opt/signoff/sdc.tcl

# CLOCKS
# clk_cfg is clk_dsp divided by two from the same PLL, with rising edges aligned, so its period is exactly twice
# that of clk_dsp.
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
create_clock -name clk_adc -period 8.332 [get_ports clk_adc]
create_clock -name clk_cfg -period 16.666 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_dsp clk_adc}]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_adc clk_cfg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation holds both test pins low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Registers drive the scan-mux selects, and case analysis does not pass through registers. In func mode every
# select rests at 0, the own clock.
set_case_analysis 0 [get_pins {u_dsp_root.g_fast.u_scan_mux.u_cell/S u_adc_root.g_fast.u_scan_mux.u_cell/S
  u_cfg_root.g_config.u_scan_mux.u_cell/S}]

# scan_en holds every scan register on its functional input, so the scan inputs have no timing in this mode.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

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

# CONFIGURATION
set outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside -max 9.2 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 9.2 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# TEST
# The tester drives and strobes nothing in func mode. Its ports keep their budgets, and scan_out, which shows the
# last register of a chain, is not observed.
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# The reset ports are asynchronous and reach only the reset synchronizers while test_mode is low. The bound keeps
# each release within one fast clock period, and hold has no clock to be checked against.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {dsp_rst_n adc_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {dsp_rst_n adc_rst_n cfg_rst_n}]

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
