// Doppler-tracking VLBI downlink recovery front end.
module drfe (
  // DIGITIZER
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic [31:0] adc_data,
  input  logic        adc_valid,

  // STATION TIME AND SAMPLES
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic [47:0] sta_time,
  input  logic        sta_pps,
  output logic [31:0] out_data,
  output logic        out_valid,

  // CONFIGURATION
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,         // not used, every write is a full word
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // TEST
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,             // chains are stitched after synthesis
  output logic [15:0] scan_out
);

  localparam int TAPS = drfe_pkg::TAPS;

  // CLOCKS AND RESETS
  logic clk_dsp_always;
  logic clk_dsp_gated;
  logic clk_adc_always;
  logic clk_adc_gated;
  logic clk_cfg_root;
  logic dsp_rst_n_sync;
  logic adc_rst_n_sync;
  logic cfg_rst_n_sync;
  logic dsp_active;

  drfe_clock_root #(
    .FAST_DOMAIN(1'b1),
    .ACTIVE_SYNC(1'b0)
  ) u_dsp_root (
    .clk(clk_dsp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(dsp_rst_n_sync),
    .active(dsp_active),
    .clk_always(clk_dsp_always),
    .clk_gated(clk_dsp_gated)
  );

  drfe_clock_root #(
    .FAST_DOMAIN(1'b1),
    .ACTIVE_SYNC(1'b1)
  ) u_adc_root (
    .clk(clk_adc),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(adc_rst_n_sync),
    .active(dsp_active),
    .clk_always(clk_adc_always),
    .clk_gated(clk_adc_gated)
  );

  drfe_clock_root #(
    .FAST_DOMAIN(1'b0),
    .ACTIVE_SYNC(1'b0)
  ) u_cfg_root (
    .clk(clk_cfg),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(cfg_rst_n_sync),
    .active(1'b1),
    .clk_always(clk_cfg_root),
    .clk_gated()
  );

  drfe_reset_sync u_dsp_reset (
    .clk(clk_dsp_always),
    .rst_n(dsp_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(dsp_rst_n_sync)
  );

  drfe_reset_sync u_adc_reset (
    .clk(clk_adc_always),
    .rst_n(adc_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(adc_rst_n_sync)
  );

  drfe_reset_sync u_cfg_reset (
    .clk(clk_cfg_root),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(cfg_rst_n_sync)
  );

  // FRAME PATH
  logic        adc_restart;
  logic        dsp_restart;
  logic        frame_space;
  logic        payload_write;
  logic [31:0] payload_data;
  logic        header_push;
  logic [47:0] header_index;
  logic [16:0] header_frame;
  logic        header_loss;
  logic        aligner_tracking;
  logic        pass_running;
  logic        header_valid;
  logic [47:0] head_index;
  logic [16:0] head_frame;
  logic [10:0] head_address;
  logic        head_loss;
  logic [11:0] head_wait;
  logic        header_pop;
  logic        word_available;
  logic        payload_complete;
  logic [10:0] read_pointer;
  logic        read_enable;
  logic        skip_enable;
  logic [31:0] read_data;

  drfe_frame_aligner u_aligner (
    .clk(clk_adc_gated),
    .rst_n(adc_rst_n_sync),
    .restart(adc_restart),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .frame_space(frame_space),
    .payload_write(payload_write),
    .payload_data(payload_data),
    .header_push(header_push),
    .header_index(header_index),
    .header_frame(header_frame),
    .header_loss(header_loss),
    .tracking(aligner_tracking)
  );

  drfe_frame_buffer u_frame_buffer (
    .clk_adc(clk_adc_gated),
    .adc_rst_n(adc_rst_n_sync),
    .adc_restart(adc_restart),
    .payload_write(payload_write),
    .payload_data(payload_data),
    .header_push(header_push),
    .header_index(header_index),
    .header_frame(header_frame),
    .header_loss(header_loss),
    .frame_space(frame_space),
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .pass_running(pass_running),
    .dsp_restart(dsp_restart),
    .header_valid(header_valid),
    .head_index(head_index),
    .head_frame(head_frame),
    .head_address(head_address),
    .head_loss(head_loss),
    .head_wait(head_wait),
    .header_pop(header_pop),
    .word_available(word_available),
    .payload_complete(payload_complete),
    .read_pointer(read_pointer),
    .read_enable(read_enable),
    .skip_enable(skip_enable),
    .read_data(read_data)
  );

  logic        pass_start;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_ready;
  logic        log_write;
  logic [7:0]  log_address;
  logic [63:0] log_data;
  logic        fill_event;
  logic        late_event;
  logic        corrupt_event;
  logic        loss_event;
  logic [16:0] handover_frame;

  drfe_timetag u_timetag (
    .clk(clk_dsp_gated),
    .rst_n(dsp_rst_n_sync),
    .restart(dsp_restart),
    .pass_start(pass_start),
    .station_time(sta_time[31:0]),
    .header_valid(header_valid),
    .head_index(head_index),
    .head_frame(head_frame),
    .head_address(head_address),
    .head_loss(head_loss),
    .head_wait(head_wait),
    .header_pop(header_pop),
    .word_available(word_available),
    .payload_complete(payload_complete),
    .read_pointer(read_pointer),
    .read_enable(read_enable),
    .skip_enable(skip_enable),
    .read_data(read_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .log_write(log_write),
    .log_address(log_address),
    .log_data(log_data),
    .fill_event(fill_event),
    .late_event(late_event),
    .corrupt_event(corrupt_event),
    .loss_event(loss_event),
    .handover_frame(handover_frame)
  );

  logic        log_read;
  logic [7:0]  log_read_address;
  logic        log_read_valid;
  logic [63:0] log_read_data;

  drfe_event_log u_event_log (
    .clk(clk_dsp_always),
    .rst_n(dsp_rst_n_sync),
    .log_write(log_write),
    .log_address(log_address),
    .log_data(log_data),
    .read_request(log_read),
    .read_address(log_read_address),
    .read_valid(log_read_valid),
    .read_data(log_read_data)
  );

  // RESAMPLER
  logic                 table_write;
  logic [8:0]           table_address;
  logic [63:0]          table_data;
  logic                 table_live;
  logic                 pair_advance;
  logic                 engine_ready;
  logic                 pass_end;
  logic [31:0]          increment0;
  logic [31:0]          increment1;
  logic [31:0]          phase_even;
  logic [31:0]          phase_odd;
  logic [1:0]           step0;
  logic [1:0]           step1;
  logic [TAPS-1:0][7:0] lane0_i;
  logic [TAPS-1:0][7:0] lane0_q;
  logic [TAPS-1:0][7:0] lane1_i;
  logic [TAPS-1:0][7:0] lane1_q;
  logic [7:0]           sample0_i;
  logic [7:0]           sample0_q;
  logic [7:0]           sample1_i;
  logic [7:0]           sample1_q;

  drfe_poly_engine u_poly_engine (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .table_swap(pass_start),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .table_live(table_live),
    .pair_advance(pair_advance),
    .engine_ready(engine_ready),
    .pass_end(pass_end),
    .increment0(increment0),
    .increment1(increment1),
    .phase_even(phase_even),
    .phase_odd(phase_odd)
  );

  drfe_sample_window #(
    .TAPS(TAPS)
  ) u_sample_window (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .engine_ready(engine_ready),
    .step0(step0),
    .step1(step1),
    .pair_advance(pair_advance),
    .lane0_i(lane0_i),
    .lane0_q(lane0_q),
    .lane1_i(lane1_i),
    .lane1_q(lane1_q)
  );

  drfe_farrow_lane #(
    .TAPS(TAPS)
  ) u_lane0 (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .pair_advance(pair_advance),
    .increment(increment0),
    .tap_i(lane0_i),
    .tap_q(lane0_q),
    .step(step0),
    .sample_i(sample0_i),
    .sample_q(sample0_q)
  );

  drfe_farrow_lane #(
    .TAPS(TAPS)
  ) u_lane1 (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .pair_advance(pair_advance),
    .increment(increment1),
    .tap_i(lane1_i),
    .tap_q(lane1_q),
    .step(step1),
    .sample_i(sample1_i),
    .sample_q(sample1_q)
  );

  // CARRIER LOOP
  logic [9:0]  phasor_index_even;
  logic [9:0]  phasor_index_odd;
  logic        rotated_valid;
  logic [9:0]  phase_error;
  logic [15:0] loop_gain;
  logic [31:0] loop_frequency;

  drfe_nco u_nco (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .pair_advance(pair_advance),
    .phase_even(phase_even),
    .phase_odd(phase_odd),
    .loop_frequency(loop_frequency),
    .phasor_index_even(phasor_index_even),
    .phasor_index_odd(phasor_index_odd)
  );

  drfe_rotator u_rotator (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .pair_advance(pair_advance),
    .sample0_i(sample0_i),
    .sample0_q(sample0_q),
    .sample1_i(sample1_i),
    .sample1_q(sample1_q),
    .phasor_index_even(phasor_index_even),
    .phasor_index_odd(phasor_index_odd),
    .out_data(out_data),
    .out_valid(out_valid),
    .rotated_valid(rotated_valid)
  );

  drfe_phase_detector u_phase_detector (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .pair_advance(pair_advance),
    .rotated(out_data),
    .rotated_valid(rotated_valid),
    .phase_error(phase_error)
  );

  drfe_loop_filter u_loop_filter (
    .clk_dsp(clk_dsp_gated),
    .dsp_rst_n(dsp_rst_n_sync),
    .dsp_restart(dsp_restart),
    .pair_advance(pair_advance),
    .phase_error(phase_error),
    .loop_gain(loop_gain),
    .loop_frequency(loop_frequency)
  );

  // REGISTER PORT
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  drfe_axi_slave u_axi_slave (
    .clk(clk_cfg_root),
    .rst_n(cfg_rst_n_sync),
    .dsp_rst_n(dsp_rst_n_sync),
    .test_mode(test_mode),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  drfe_registers u_registers (
    .clk(clk_dsp_always),
    .rst_n(dsp_rst_n_sync),
    .cfg_rst_n(cfg_rst_n_sync),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .sta_time(sta_time),
    .sta_pps(sta_pps),
    .pass_end(pass_end),
    .table_live(table_live),
    .pass_start(pass_start),
    .pass_running(pass_running),
    .dsp_active(dsp_active),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .loop_gain(loop_gain),
    .loop_frequency(loop_frequency),
    .aligner_tracking(aligner_tracking),
    .out_valid(out_valid),
    .log_write(log_write),
    .fill_event(fill_event),
    .late_event(late_event),
    .corrupt_event(corrupt_event),
    .loss_event(loss_event),
    .handover_frame(handover_frame),
    .log_read(log_read),
    .log_read_address(log_read_address),
    .log_read_valid(log_read_valid),
    .log_read_data(log_read_data)
  );

  // SCAN OUTPUTS
  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    sg13g2_tielo u_tie (
      .L_LO(scan_out[chain])
    );
  end

endmodule
