source /opt/signoff/sdc.tcl

# CLOCKS
# Every scan register shifts on scan_clk. The clock ports of the other domains also carry scan_clk here: they
# clock only the clock controllers, which hold their state while shifting, and the register that moves the
# clk_cfg scan mux. Their paths are timed at full rate in func and capture modes.
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk clk_dsp clk_adc clk_cfg}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shifting holds both test pins high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Registers drive the scan-mux selects, and case analysis does not pass through registers. In shift mode every
# select rests at 1, scan_clk.
set_case_analysis 1 [get_pins {u_dsp_root.g_fast.u_scan_mux.u_cell/S u_adc_root.g_fast.u_scan_mux.u_cell/S
  u_cfg_root.g_config.u_scan_mux.u_cell/S}]

# Each controller's copy of test_mode has settled to 1 long before shifting starts, and it holds the idle gate
# open. Without it, a static signal would be timed from a fast clock into the scan_clk gate.
set_case_analysis 1 [get_pins {u_dsp_root.g_fast.u_controller.u_test_mode_sync.q*/Q
  u_adc_root.g_fast.u_controller.u_test_mode_sync.q*/Q}]

# ELECTRICAL AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORTS
# The tester drives every input and strobes every output on scan_clk. The resets drive the registers directly in
# test mode, so they are timed as ordinary inputs.
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
