// Self-checking testbench of drfe, driven by scripts from the reference model.
`timescale 1ns/1ps

module drfe_tb;

  // SCRIPT FORMATS
  localparam int ADC_DEPTH = 1 << 17;
  localparam int CFG_DEPTH = 1 << 14;
  localparam int OUT_DEPTH = 1 << 18;
  localparam int LOG_DEPTH = 1 << 13;
  localparam int REF_DEPTH = 1 << 12;
  localparam int STAMP_DEPTH = 1 << 18;
  localparam int SEGMENTS = 256;
  localparam int SLOTS = 64;

  localparam logic [3:0] ADC_WORD = 4'h0;
  localparam logic [3:0] ADC_IDLE = 4'h1;
  localparam logic [3:0] ADC_WAIT = 4'h2;
  localparam logic [3:0] ADC_GENERATE = 4'h4;
  localparam logic [3:0] ADC_BLOCK = 4'h5;
  localparam logic [3:0] ADC_PERIOD = 4'h6;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_WAIT_STRICT = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_PPS = 8'h06;
  localparam logic [7:0] OP_PPS_CHECK = 8'h07;
  localparam logic [7:0] OP_LOG_CHECK = 8'h08;
  localparam logic [7:0] OP_PAIR_COUNT = 8'h09;
  localparam logic [7:0] OP_LOG_SWEEP = 8'h0A;
  localparam logic [7:0] OP_RECORD_BIT = 8'h0B;
  localparam logic [7:0] OP_RECORD_SEGMENT = 8'h0C;
  localparam logic [7:0] OP_CHECK_STEP = 8'h0D;
  localparam logic [7:0] OP_CHECK_ONE = 8'h0E;
  localparam logic [7:0] OP_FIGURE_RATE = 8'h0F;
  localparam logic [7:0] OP_FIGURE_LOOP = 8'h10;
  localparam logic [7:0] OP_ACCESS_RESET = 8'h11;
  localparam logic [7:0] OP_NOTE = 8'h12;
  localparam logic [7:0] OP_READ_EITHER = 8'h13;
  localparam logic [7:0] OP_RECORD_BELOW = 8'h14;
  localparam logic [7:0] OP_BOTH = 8'h15;
  localparam logic [7:0] OP_TEST_MODE = 8'h16;
  localparam logic [7:0] OP_RESET_PRESENTED = 8'h17;
  localparam logic [7:0] OP_PASS_COUNTS = 8'h18;
  localparam logic [7:0] OP_LOG_EXPECT = 8'h19;
  localparam logic [7:0] OP_HALF_WRITE = 8'h1A;
  localparam logic [7:0] OP_END = 8'hFF;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h014;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h018;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h01C;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h020;
  localparam logic [11:0] REG_LOG_COUNT = 12'h024;
  localparam logic [11:0] REG_LOG_ADDR = 12'h028;
  localparam logic [11:0] REG_LOG_DATA_LO = 12'h02C;
  localparam logic [11:0] REG_LOG_DATA_HI = 12'h030;
  localparam logic [11:0] REG_PPS_TIME_LO = 12'h034;
  localparam logic [11:0] REG_PPS_TIME_HI = 12'h038;
  localparam logic [11:0] REG_PPS_FRAME = 12'h03C;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h040;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h044;
  localparam logic [11:0] REG_PAIR_COUNT = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h4452_4645;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] PASS_IDLE = 2'd0;
  localparam logic [1:0] PASS_RUNNING = 2'd2;
  localparam logic [31:0] IDLE_DATA = 32'h0000_0200;
  localparam longint FIRST_EDGE_PS = 5000;
  localparam longint STA_DRIVE_PS = 1000;

  // PORTS
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;
  logic adc_rst_n = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] adc_data = IDLE_DATA;
  logic adc_valid = 1'b0;
  logic [47:0] sta_time = '0;
  logic sta_pps = 1'b0;
  logic [31:0] out_data;
  logic out_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  drfe dut (
    .clk_adc(clk_adc),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .clk_dsp(clk_dsp),
    .dsp_rst_n(dsp_rst_n),
    .sta_time(sta_time),
    .sta_pps(sta_pps),
    .out_data(out_data),
    .out_valid(out_valid),
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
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
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS
  logic [31:0] run_params [0:15];
  logic [35:0] adc_script [0:ADC_DEPTH-1];
  logic [35:0] cfg_script [0:CFG_DEPTH-1];
  logic [35:0] out_script [0:OUT_DEPTH-1];
  logic [63:0] log_expected [0:LOG_DEPTH-1];
  logic [35:0] loop_refs [0:REF_DEPTH-1];
  int ref_length = 0;

  string test = "";
  longint dsp_period_ps;
  longint adc_period_ps;
  longint adc_phase_ps;
  logic [47:0] sta_start;
  int tag_tolerance;
  longint watchdog_cycles;
  longint quiet_cycles;

  // BENCH STATE
  int errors = 0;
  int max_errors = 40;
  logic trace_axi = 1'b0;
  logic finished = 1'b0;
  longint dsp_cycle = 0;
  logic pps_level = 1'b0;
  logic [47:0] pps_sta = '0;
  logic started = 1'b0;
  logic restart_seen = 1'b0;
  longint pair_counter = 0;
  logic [63:0] seen_log [0:255];
  logic seen_log_valid [0:255];
  longint slot_value [0:SLOTS-1];

  // OUTPUT CHECKER STATE
  logic segment_open = 1'b0;
  int segment_ordinal = -1;
  int out_pointer = 0;
  longint zero_run = 0;
  longint segment_pairs = 0;
  longint segment_min = 0;
  longint last_valid_cycle = -1000000;
  int global_pair = 0;
  int segment_first [0:SEGMENTS-1];
  longint segment_count [0:SEGMENTS-1];
  int step_index [0:SEGMENTS-1];
  int correction_index [0:SEGMENTS-1];
  longint pair_stamp [0:STAMP_DEPTH-1];
  logic [31:0] last_pair = '0;
  logic changed_between = 1'b0;
  logic [31:0] held_data = '0;
  int hold_changes = 0;
  real dsp_fall_ns = 0.0;
  logic edge_awready = 1'b0;              // readies as the last clk_cfg edge took them
  logic edge_wready = 1'b0;
  logic edge_arready = 1'b0;

  // REPEATED PASS STATE
  localparam int REPEAT_FRAMES = 5;
  localparam int MAX_PAIRS = 4096;
  localparam longint REPEAT_WATCHDOG_CYCLES = 40000;

  logic repeat_phase = 1'b0;
  logic repeat_stream = 1'b0;
  int stream_word = 0;
  logic recording = 1'b0;
  int pass_index = 0;
  int pass_pairs [2];
  logic [31:0] pass_record [2][MAX_PAIRS];

  function automatic void fail(input string text);
    errors++;
    if (errors <= max_errors) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, dsp_cycle, text);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // run time (clk_dsp cycles since the first edge) presented on sta_time at this instant
  function automatic longint run_time();
    longint elapsed;
    elapsed = now_ps() - FIRST_EDGE_PS - STA_DRIVE_PS;
    if (elapsed < 0) return -1;
    return elapsed / dsp_period_ps;
  endfunction

  task automatic wait_ps(input longint ps);
    if (ps > 0) #(real'(ps) / 1000.0);
  endtask

  // CLOCKS, STATION TIME AND OUTPUT SAMPLING
  task automatic dsp_clock();
    longint high_ps;
    high_ps = dsp_period_ps / 2;
    wait_ps(FIRST_EDGE_PS);
    forever begin
      if (!clk_cfg) check_ready_edge();
      clk_dsp = 1'b1;
      clk_cfg = ~clk_cfg;
      wait_ps(STA_DRIVE_PS);
      sta_time = sta_start + 48'(dsp_cycle);
      if (pps_level && !sta_pps) pps_sta = sta_start + 48'(dsp_cycle);
      sta_pps = pps_level;
      wait_ps(3000);
      check_output();
      check_hold();
      wait_ps(high_ps - 4000);
      clk_dsp = 1'b0;
      wait_ps(dsp_period_ps - high_ps);
      dsp_cycle++;
      if (dsp_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (finished) return;
    end
  endtask

  // The period may change between runs of the stream, and a cycle keeps the one it started with.
  task automatic adc_clock();
    longint high_ps;
    longint period_ps;
    wait_ps(adc_phase_ps);
    forever begin
      period_ps = adc_period_ps;
      high_ps = period_ps / 2;
      clk_adc = 1'b1;
      wait_ps(2000);
      if (repeat_stream) repeat_stream_step();
      else adc_step();
      wait_ps(high_ps - 2000);
      clk_adc = 1'b0;
      wait_ps(period_ps - high_ps);
    end
  endtask

  // ADC SCRIPT
  int adc_pointer = 0;
  longint adc_idle_left = 0;
  int block_count = 0;
  int block_shift = 0;
  int block_left = 0;
  logic [31:0] block_state = 32'h1;

  // payload words from xorshift32, each byte shifted right arithmetically
  function automatic logic [31:0] block_word();
    logic [31:0] word;
    logic [7:0] part;
    block_state = block_state ^ (block_state << 13);
    block_state = block_state ^ (block_state >> 17);
    block_state = block_state ^ (block_state << 5);
    for (int lane = 0; lane < 4; lane++) begin
      part = block_state[8 * lane +: 8];
      word[8 * lane +: 8] = 8'($signed(part) >>> block_shift);
    end
    if (word[31:29] == 3'b000 && word[23:0] == 24'd512) word[29] = 1'b1;
    return word;
  endfunction

  task automatic adc_step();
    logic [35:0] entry;
    forever begin
      entry = adc_script[adc_pointer];
      case (entry[35:32])
        ADC_WORD: begin
          adc_valid = 1'b1;
          adc_data = entry[31:0];
          adc_pointer++;
          return;
        end
        ADC_IDLE: begin
          adc_valid = 1'b0;
          adc_data = IDLE_DATA;
          if (adc_idle_left == 0) adc_idle_left = longint'(entry[31:0]);
          adc_idle_left--;
          if (adc_idle_left == 0) adc_pointer++;
          return;
        end
        ADC_WAIT: begin
          if (run_time() >= longint'(entry[31:0])) begin
            adc_pointer++;
          end else begin
            adc_valid = 1'b0;
            adc_data = IDLE_DATA;
            return;
          end
        end
        ADC_PERIOD: begin
          adc_period_ps = longint'(entry[31:0]);
          $display("clk_adc period %0d ps from cycle %0d", adc_period_ps, dsp_cycle);
          adc_pointer++;
        end
        ADC_BLOCK: begin
          block_count = int'(entry[15:0]);
          block_shift = int'(entry[19:16]);
          adc_pointer++;
        end
        ADC_GENERATE: begin
          if (block_left == 0) begin
            block_state = entry[31:0];
            block_left = block_count;
          end
          adc_valid = 1'b1;
          adc_data = block_word();
          block_left--;
          if (block_left == 0) adc_pointer++;
          return;
        end
        default: begin
          adc_valid = 1'b0;
          adc_data = IDLE_DATA;
          return;
        end
      endcase
    end
  endtask

  // OUTPUT CHECKER
  function automatic void open_segment();
    logic [35:0] entry;
    if (segment_open) close_segment();
    entry = out_script[out_pointer];
    if (entry[35:32] != 4'h2) begin
      fail($sformatf("output pair 0x%08h where the model has no further output", out_data));
      return;
    end
    segment_ordinal++;
    segment_open = 1'b1;
    segment_min = longint'(entry[31:0]);
    segment_pairs = 0;
    zero_run = 0;
    changed_between = 1'b0;
    out_pointer++;
    segment_first[segment_ordinal] = global_pair;
    step_index[segment_ordinal] = -1;
    correction_index[segment_ordinal] = -1;
  endfunction

  function automatic void close_segment();
    logic [35:0] entry;
    if (!segment_open) return;
    segment_open = 1'b0;
    segment_count[segment_ordinal] = segment_pairs;
    if (segment_pairs < segment_min)
      fail($sformatf("output segment %0d stopped after %0d pairs, the model gives at least %0d",
                     segment_ordinal, segment_pairs, segment_min));
    entry = out_script[out_pointer];
    while (entry[35:32] == 4'h0 || entry[35:32] == 4'h1) begin
      out_pointer++;
      entry = out_script[out_pointer];
    end
  endfunction

  function automatic void check_output();
    logic [35:0] entry;
    logic [31:0] expected;
    logic have;
    longint quiet;
    if (!started) return;
    if (repeat_phase) begin
      record_pair();
      return;
    end
    if (!out_valid) begin
      if (segment_open && out_data !== last_pair) changed_between = 1'b1;
      return;
    end
    pair_counter++;
    quiet = dsp_cycle - last_valid_cycle;
    last_valid_cycle = dsp_cycle;
    if (restart_seen && quiet >= quiet_cycles) begin
      restart_seen = 1'b0;
      open_segment();
    end else if (!segment_open) begin
      fail($sformatf("out_valid with pair 0x%08h and no pass running", out_data));
      return;
    end
    if (!segment_open) return;
    if (changed_between && segment_pairs > 0)
      fail($sformatf("segment %0d: out_data changed between pairs %0d and %0d", segment_ordinal,
                     segment_pairs - 1, segment_pairs));
    changed_between = 1'b0;
    last_pair = out_data;
    have = 1'b1;
    expected = 32'h0;
    if (zero_run > 0) begin
      zero_run--;
    end else begin
      entry = out_script[out_pointer];
      if (entry[35:32] == 4'h0) begin
        expected = entry[31:0];
        out_pointer++;
      end else if (entry[35:32] == 4'h1) begin
        zero_run = longint'(entry[31:0]) - 1;
        out_pointer++;
      end else begin
        have = 1'b0;
      end
    end
    if (!have) begin
      fail($sformatf("segment %0d pair %0d: 0x%08h beyond the %0d pairs of the model",
                     segment_ordinal, segment_pairs, out_data, segment_pairs));
    end else if (out_data !== expected) begin
      fail($sformatf("segment %0d pair %0d: out_data 0x%08h, model 0x%08h",
                     segment_ordinal, segment_pairs, out_data, expected));
    end
    if (ref_length > 0 && int'(segment_pairs) < ref_length) begin
      if (step_index[segment_ordinal] < 0 && out_data != loop_refs[1 + int'(segment_pairs)][31:0])
        step_index[segment_ordinal] = int'(segment_pairs);
      if (correction_index[segment_ordinal] < 0 && out_data != loop_refs[1 + ref_length + int'(segment_pairs)][31:0])
        correction_index[segment_ordinal] = int'(segment_pairs);
    end
    if (global_pair < STAMP_DEPTH) pair_stamp[global_pair] = dsp_cycle;
    global_pair++;
    segment_pairs++;
  endfunction

  // OUTPUT HOLD
  // out_data keeps the last pair until the next one, also across pass ends and data-path restarts.
  // Only a clk_dsp reset may change it without out_valid. Scan capture pulses the output register
  // outside functional mode, so test mode is left out as well.
  function automatic void check_hold();
    if (!started || !dsp_rst_n || test_mode) begin
      held_data = out_data;
      return;
    end
    if (!out_valid && out_data !== held_data) begin
      hold_changes++;
      if (hold_changes <= 4)
        $display("ERROR at %0.3f ns (cycle %0d): out_data went from 0x%08h to 0x%08h with out_valid low, %s",
                 $realtime, dsp_cycle, held_data, out_data, "but it must hold the last pair until the next one");
    end
    held_data = out_data;
  endfunction

  // AXI4-LITE MASTER
  // Inputs change 2 ns after a clk_cfg edge, and ready and valid are sampled 12 ns after it. A
  // handshake is what the next edge takes, though: a clk_dsp reset may withdraw a ready in between.
  task automatic cfg_next();
    @(posedge clk_cfg);
    #2.0;
  endtask

  task automatic sample_point();
    #10.0;
  endtask

  logic access_reset_armed = 1'b0;
  longint access_reset_delay_ps = 0;
  longint access_reset_length_ps = 0;
  logic [2:0] access_reset_mask = 3'b000;
  int pulses_finished = 0;

  // Status is 0 for an answer, 1 for an access cut off by a clk_cfg reset and 2 for none.
  // reset_hit tells that clk_dsp was in reset between acceptance and answer.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                           output int status, output logic reset_hit);
    logic aw_done;
    logic w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    status = 2;
    reset_hit = 1'b0;
    resp = 2'b11;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'($urandom);
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycles = 0; cycles < 400; cycles++) begin
      sample_point();
      if (!cfg_rst_n) begin
        status = 1;
        break;
      end
      if (aw_done && w_done && !dsp_rst_n) reset_hit = 1'b1;
      if (s_axi_bvalid) begin
        if (!aw_done || !w_done) begin
          fail($sformatf("write of 0x%03h: bvalid before the write was accepted", address));
        end else begin
          resp = s_axi_bresp;
          status = 0;
          cfg_next();
          s_axi_bready = 1'b0;
          return;
        end
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && access_reset_armed) begin
        access_reset_armed = 1'b0;
        fork
          pulse_resets(access_reset_mask, access_reset_delay_ps, access_reset_length_ps);
        join_none
      end
      cfg_next();
      if (s_axi_awvalid && edge_awready) aw_done = 1'b1;
      if (s_axi_wvalid && edge_wready) w_done = 1'b1;
      if (aw_done != w_done) fail($sformatf("write of 0x%03h: address and data accepted apart", address));
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    axi_idle();
    if (status == 2) cfg_next();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output int status, output logic reset_hit);
    logic ar_done;
    ar_done = 1'b0;
    status = 2;
    reset_hit = 1'b0;
    resp = 2'b11;
    data = 32'h0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycles = 0; cycles < 400; cycles++) begin
      sample_point();
      if (!cfg_rst_n) begin
        status = 1;
        break;
      end
      if (ar_done && !dsp_rst_n) reset_hit = 1'b1;
      if (s_axi_rvalid) begin
        if (!ar_done) begin
          fail($sformatf("read of 0x%03h: rvalid before the read was accepted", address));
        end else begin
          if (trace_axi) $display("read of 0x%03h answered in clk_cfg cycle %0d of the access", address, cycles);
          data = s_axi_rdata;
          resp = s_axi_rresp;
          status = 0;
          cfg_next();
          s_axi_rready = 1'b0;
          return;
        end
      end
      if (s_axi_arvalid && s_axi_arready && access_reset_armed) begin
        access_reset_armed = 1'b0;
        fork
          pulse_resets(access_reset_mask, access_reset_delay_ps, access_reset_length_ps);
        join_none
      end
      cfg_next();
      if (s_axi_arvalid && edge_arready) ar_done = 1'b1;
      if (ar_done) s_axi_arvalid = 1'b0;
    end
    axi_idle();
    if (status == 2) cfg_next();
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // A dsp reset between acceptance and answer must give SLVERR.
  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expect_resp,
                               input logic any_resp, input logic quiet = 1'b0);
    logic [1:0] resp;
    int status;
    logic hit;
    axi_write(address, data, resp, status, hit);
    if (trace_axi) $display("cycle %0d: write 0x%03h <- 0x%08h resp %0d", dsp_cycle, address, data, resp);
    if (status == 2) fail($sformatf("write of 0x%03h: no response (hang)", address));
    if (status == 0) begin
      if (hit && resp != SLVERR)
        fail($sformatf("write of 0x%03h cut off by a dsp reset answered %0d, not SLVERR", address, resp));
      else if (!hit && !any_resp && resp != expect_resp)
        fail($sformatf("write of 0x%03h answered %0d, expected %0d", address, resp, expect_resp));
      else if (any_resp && resp != OKAY && resp != SLVERR)
        fail($sformatf("write of 0x%03h answered %0d", address, resp));
    end
    if (status == 0 && address == REG_CONTROL && data[0] && !quiet) begin
      restart_seen = 1'b1;
      pair_counter = 0;
    end
  endtask

  task automatic read_checked(input logic [11:0] address, output logic [31:0] data, input logic [31:0] expect_data,
                              input logic [31:0] mask, input logic [1:0] expect_resp, input logic any_resp,
                              input logic compare);
    logic [1:0] resp;
    int status;
    logic hit;
    axi_read(address, data, resp, status, hit);
    if (trace_axi) $display("cycle %0d: read 0x%03h -> 0x%08h resp %0d", dsp_cycle, address, data, resp);
    if (status == 2) fail($sformatf("read of 0x%03h: no response (hang)", address));
    if (status != 0) return;
    if (hit) begin
      if (resp != SLVERR) fail($sformatf("read of 0x%03h cut off by a dsp reset answered %0d, not SLVERR", address, resp));
      return;
    end
    if (any_resp) begin
      if (resp != OKAY && resp != SLVERR) fail($sformatf("read of 0x%03h answered %0d", address, resp));
      if (resp != OKAY) return;
    end else if (resp != expect_resp) begin
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, resp, expect_resp));
    end
    if (compare && ((data ^ expect_data) & mask) != 0)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expect_data, mask));
  endtask

  // RESETS

  task automatic pulse_one(input int domain, input longint length_ps);
    case (domain)
      0: adc_rst_n = 1'b0;
      1: begin
        if (dsp_rst_n) dsp_fall_ns = $realtime;
        dsp_rst_n = 1'b0;
      end
      default: cfg_rst_n = 1'b0;
    endcase
    if (domain == 1) begin
      restart_seen = 1'b1;
      pair_counter = 0;
    end
    if (domain == 0) restart_seen = 1'b1;
    if (domain == 2) axi_idle();
    wait_ps(length_ps);
    case (domain)
      0: adc_rst_n = 1'b1;
      1: dsp_rst_n = 1'b1;
      default: cfg_rst_n = 1'b1;
    endcase
  endtask

  task automatic pulse_resets(input logic [2:0] mask, input longint delay_ps, input longint length_ps);
    wait_ps(delay_ps);
    for (int domain = 0; domain < 3; domain++) begin
      if (mask[domain]) begin
        automatic int d = domain;
        fork
          pulse_one(d, length_ps);
        join_none
      end
    end
    wait_ps(length_ps);
    #0.001;
    pulses_finished++;
  endtask

  // The AXI slave must hold its ready outputs low while clk_cfg is in reset.
  task automatic ready_monitor();
    int cfg_low;
    cfg_low = 0;
    forever begin
      @(posedge clk_cfg);
      #12.0;
      cfg_low = cfg_rst_n ? 0 : cfg_low + 1;
      if (started && cfg_low > 1) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("AXI ready high while clk_cfg has been in reset for %0d cycles", cfg_low));
        if (s_axi_bvalid || s_axi_rvalid)
          fail("AXI response valid while clk_cfg is in reset");
      end
    end
  endtask

  // No ready may meet a clk_cfg edge once dsp_rst_n has been low for 8 ns, the bound on the reset
  // paths. Called just ahead of each rising edge, so the values are those that the edge takes.
  // The time stays in real nanoseconds: Verilator truncates $realtime scaled by a constant.
  function automatic void check_ready_edge();
    real low_ns;
    edge_awready = s_axi_awready;
    edge_wready = s_axi_wready;
    edge_arready = s_axi_arready;
    if (!started || dsp_rst_n) return;
    low_ns = $realtime - dsp_fall_ns;
    if (low_ns >= 8.0 && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high (aw %0d w %0d ar %0d) at a clk_cfg edge %0.3f ns into a clk_dsp reset: %s",
                     s_axi_awready, s_axi_wready, s_axi_arready, low_ns,
                     "the slave must accept nothing while clk_dsp is in reset"));
  endfunction

  // CFG SCRIPT
  int cfg_pointer = 0;

  function automatic logic [31:0] cfg_data();
    logic [35:0] entry;
    entry = cfg_script[cfg_pointer];
    cfg_pointer++;
    if (entry[35:32] != 4'h0) fail($sformatf("cfg script entry %0d is not data", cfg_pointer - 1));
    return entry[31:0];
  endfunction

  task automatic do_reset(input logic [23:0] argument);
    logic [2:0] mask;
    longint phase_ps;
    longint length_ps [0:2];
    longint last_ps;
    logic [31:0] data;
    logic hold_read;
    mask = argument[2:0];
    hold_read = argument[3];
    phase_ps = longint'(cfg_data());
    for (int domain = 0; domain < 3; domain++) length_ps[domain] = longint'(cfg_data());
    wait_ps(phase_ps);
    last_ps = 0;
    for (int domain = 0; domain < 3; domain++) begin
      if (mask[domain]) begin
        automatic int d = domain;
        automatic longint l = length_ps[domain];
        if (l > last_ps) last_ps = l;
        fork
          pulse_one(d, l);
        join_none
      end
    end
    if (hold_read && !mask[2]) begin
      // a read presented during a dsp reset may only be accepted after the release
      logic [1:0] resp;
      int status;
      logic hit;
      wait_ps(4 * 2 * dsp_period_ps);
      cfg_next();
      axi_read(REG_ID, data, resp, status, hit);
      if (status != 0) fail("read held during a dsp reset: no response");
      else if (resp != OKAY || data != ID_VALUE)
        fail($sformatf("read held during a dsp reset gave 0x%08h resp %0d", data, resp));
      if (!dsp_rst_n) fail("read accepted and answered while clk_dsp was in reset");
      return;
    end
    wait_ps(last_ps);
    #0.001;
    // first clk_cfg cycle after the last release
    cfg_next();
    read_checked(REG_ID, data, ID_VALUE, 32'hFFFF_FFFF, OKAY, 1'b0, 1'b1);
  endtask

  task automatic do_log_check(input int count);
    int index;
    int address;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] entry;
    logic [63:0] want;
    index = int'(cfg_data());
    address = int'(cfg_data());
    for (int n = 0; n < count; n++) begin
      write_checked(REG_LOG_ADDR, 32'((address + n) & 255), OKAY, 1'b0);
      read_checked(REG_LOG_DATA_LO, low, 0, 0, OKAY, 1'b0, 1'b0);
      read_checked(REG_LOG_DATA_HI, high, 0, 0, OKAY, 1'b0, 1'b0);
      entry = {high, low};
      want = log_expected[index + n];
      seen_log[(address + n) & 255] = entry;
      seen_log_valid[(address + n) & 255] = 1'b1;
      if (!entry_matches(entry, want))
        fail($sformatf("log entry %0d at address %0d: 0x%016h, model 0x%016h (tag within %0d)",
                       index + n, (address + n) & 255, entry, want, tag_tolerance));
    end
  endtask

  // Log entries against frame numbers and flags that the scenario derives from the interface rules,
  // not from the model.
  task automatic do_log_expect(input int first);
    int count;
    logic [31:0] want;
    logic [31:0] low;
    logic [31:0] high;
    count = int'(cfg_data());
    for (int n = first; n < first + count; n++) begin
      want = cfg_data();
      write_checked(REG_LOG_ADDR, 32'(n & 255), OKAY, 1'b0);
      read_checked(REG_LOG_DATA_LO, low, 0, 0, OKAY, 1'b0, 1'b0);
      read_checked(REG_LOG_DATA_HI, high, 0, 0, OKAY, 1'b0, 1'b0);
      if (low[16:0] != want[16:0] || high[31:28] != want[31:28])
        fail($sformatf("log entry %0d: frame %0d, %s; the interface gives frame %0d, %s", n, low[16:0],
                       flag_text(high[31:28]), want[16:0], flag_text(want[31:28])));
    end
  endtask

  function automatic string flag_text(input logic [3:0] flags);
    string text;
    text = "";
    if (flags[0]) text = {text, " fill"};
    if (flags[1]) text = {text, " late"};
    if (flags[2]) text = {text, " corrupt"};
    if (flags[3]) text = {text, " loss-before"};
    return text == "" ? "no flag" : {"flags", text};
  endfunction

  function automatic logic entry_matches(input logic [63:0] entry, input logic [63:0] want);
    logic [63:0] fields;
    int difference;
    fields = 64'hFFFF_0000_0001_FFFF;
    difference = int'(entry[48:17] - want[48:17]);
    return ((entry ^ want) & fields) == 0 && difference <= tag_tolerance && difference >= -tag_tolerance;
  endfunction

  function automatic logic low_matches(input logic [31:0] low, input logic [63:0] want);
    int difference;
    difference = int'(signed'(15'(low[31:17] - want[31:17])));
    return low[16:0] == want[16:0] && difference <= tag_tolerance && difference >= -tag_tolerance;
  endfunction

  // Reads of LOG_DATA_LO around a log write return the old entry and then the new one, never a mix.
  task automatic do_log_sweep(input int reads);
    int index;
    int address;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] want;
    logic seen_new;
    logic seen_old;
    index = int'(cfg_data());
    address = int'(cfg_data());
    want = log_expected[index];
    seen_new = 1'b0;
    seen_old = 1'b0;
    if (!seen_log_valid[address]) fail($sformatf("log sweep at address %0d without an old entry", address));
    write_checked(REG_LOG_ADDR, 32'(address), OKAY, 1'b0);
    for (int n = 0; n < reads; n++) begin
      read_checked(REG_LOG_DATA_LO, low, 0, 0, OKAY, 1'b0, 1'b0);
      if (low == seen_log[address][31:0] && !seen_new) begin
        seen_old = 1'b1;
      end else if (low_matches(low, want)) begin
        seen_new = 1'b1;
      end else begin
        fail($sformatf("log sweep read %0d at address %0d gave 0x%08h: neither 0x%08h (old) nor the new entry 0x%08h",
                       n, address, low, seen_log[address][31:0], want[31:0]));
      end
    end
    read_checked(REG_LOG_DATA_LO, low, 0, 0, OKAY, 1'b0, 1'b0);
    read_checked(REG_LOG_DATA_HI, high, 0, 0, OKAY, 1'b0, 1'b0);
    if (!entry_matches({high, low}, want))
      fail($sformatf("log sweep at address %0d ended with 0x%08h%08h, model 0x%016h", address, high, low, want));
    if (!seen_old || !seen_new)
      fail($sformatf("log sweep at address %0d saw old %0d new %0d: the write fell outside the sweep",
                     address, seen_old, seen_new));
    seen_log[address] = {high, low};
  endtask

  // An access with a reset pulse some time after its acceptance. A clk_cfg reset drops the answer.
  task automatic do_access_reset(input logic [23:0] argument);
    logic [31:0] data;
    logic [31:0] delay;
    logic [31:0] length;
    logic [31:0] value;
    logic [1:0] resp;
    int status;
    int pulses_before;
    logic hit;
    delay = cfg_data();
    length = cfg_data();
    value = cfg_data();
    access_reset_mask = argument[14:12];
    access_reset_delay_ps = longint'(delay);
    access_reset_length_ps = longint'(length);
    access_reset_armed = 1'b1;
    pulses_before = pulses_finished;
    if (argument[15]) axi_write(argument[11:0], value, resp, status, hit);
    else axi_read(argument[11:0], data, resp, status, hit);
    if (trace_axi)
      $display("cycle %0d: access 0x%03h with reset mask %0d %0d ps after acceptance: status %0d hit %0d resp %0d data 0x%08h",
               dsp_cycle, argument[11:0], access_reset_mask, access_reset_delay_ps, status, hit, resp, data);
    if (access_reset_armed) fail($sformatf("access to 0x%03h was never accepted", argument[11:0]));
    access_reset_armed = 1'b0;
    if (status == 2) fail($sformatf("access to 0x%03h with a reset during it: no response (hang)", argument[11:0]));
    // Acceptance is seen 4.7 ns before its clk_cfg edge, so a reset within 13 ns of that point cuts
    // the access off before clk_dsp can take it. A later one may find it already served (OKAY).
    if (status == 0 && hit && access_reset_mask[1] && access_reset_delay_ps < 13000 && resp != SLVERR)
      fail($sformatf("access to 0x%03h cut off by a dsp reset answered %0d, not SLVERR", argument[11:0], resp));
    if (status == 0 && resp != OKAY && resp != SLVERR)
      fail($sformatf("access to 0x%03h answered %0d", argument[11:0], resp));
    if (status == 0 && !hit && resp != OKAY)
      fail($sformatf("access to 0x%03h answered %0d", argument[11:0], resp));
    if (status == 0 && resp == OKAY && !argument[15] && argument[11:0] == REG_ID && data != ID_VALUE)
      fail($sformatf("ID read beside a dsp reset gave 0x%08h with OKAY", data));
    if (status == 1) begin
      axi_idle();
      for (int n = 0; n < 1000 && pulses_finished == pulses_before; n++) cfg_next();
      for (int n = 0; n < 8; n++) begin
        cfg_next();
        sample_point();
        if (s_axi_bvalid || s_axi_rvalid) fail("the response of an access cut off by a clk_cfg reset came out after it");
      end
    end
    for (int n = 0; n < 1000 && pulses_finished == pulses_before; n++) cfg_next();
    cfg_next();
  endtask

  // An access presented just before a clk_dsp reset, which falls before the slave can take it. The
  // slave must not accept it during the reset, so it is accepted after the release and answered OKAY.
  task automatic do_reset_presented(input logic [23:0] argument);
    logic [31:0] delay;
    logic [31:0] length;
    logic [31:0] value;
    logic [31:0] expect_data;
    logic [31:0] data;
    logic [1:0] resp;
    int status;
    logic hit;
    delay = cfg_data();
    length = cfg_data();
    value = cfg_data();
    expect_data = cfg_data();
    begin
      automatic longint pulse_delay = longint'(delay);
      automatic longint pulse_length = longint'(length);
      fork
        begin
          wait_ps(pulse_delay);
          pulse_one(1, pulse_length);
        end
      join_none
    end
    data = 32'h0;
    if (argument[15]) axi_write(argument[11:0], value, resp, status, hit);
    else axi_read(argument[11:0], data, resp, status, hit);
    if (trace_axi)
      $display("cycle %0d: access 0x%03h with a clk_dsp reset %0d ps after it was presented: status %0d hit %0d resp %0d",
               dsp_cycle, argument[11:0], delay, status, hit, resp);
    if (status != 0)
      fail($sformatf("access to 0x%03h met by a clk_dsp reset: no response", argument[11:0]));
    else if (hit)
      fail($sformatf("access to 0x%03h presented %0.1f ns before a clk_dsp reset was accepted during it and answered %0d: %s",
                     argument[11:0], real'(delay) / 1000.0, resp, "the slave must accept nothing while clk_dsp is in reset"));
    else if (resp != OKAY)
      fail($sformatf("access to 0x%03h accepted after a clk_dsp reset answered %0d, not OKAY", argument[11:0], resp));
    else if (!argument[15] && data != expect_data)
      fail($sformatf("read of 0x%03h accepted after a clk_dsp reset gave 0x%08h, expected 0x%08h", argument[11:0], data,
                     expect_data));
    wait (dsp_rst_n);
    cfg_next();
  endtask

  // The counters of the running or last pass against the model, which counts for each pass its own
  // log entries and pairs only.
  task automatic do_pass_counts(input int pass_number);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    string name;
    for (int n = 0; n < 4; n++) begin
      case (n)
        0: begin address = REG_LOG_COUNT; name = "LOG_COUNT"; end
        1: begin address = REG_FRAME_COUNT; name = "FRAME_COUNT"; end
        2: begin address = REG_ERROR_COUNT; name = "ERROR_COUNT"; end
        default: begin address = REG_PAIR_COUNT; name = "PAIR_COUNT"; end
      endcase
      value = cfg_data();
      read_checked(address, data, 0, 0, OKAY, 1'b0, 1'b0);
      if (data != value)
        fail($sformatf("pass %0d: %s reads 0x%08h, model 0x%08h: %s", pass_number, name, data, value,
                       "a pass's counters count only its own log entries and pairs"));
    end
  endtask

  // A write and a read presented together: the write is accepted first, and a read of the same
  // register returns the written value.
  task automatic do_both(input logic [11:0] write_address);
    logic [31:0] wdata;
    logic [31:0] read_address;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic w_done;
    logic r_done;
    logic b_done;
    logic d_done;
    logic w_now;
    logic r_now;
    wdata = cfg_data();
    read_address = cfg_data();
    expect_data = cfg_data();
    mask = cfg_data();
    w_done = 1'b0;
    r_done = 1'b0;
    b_done = 1'b0;
    d_done = 1'b0;
    s_axi_awaddr = write_address;
    s_axi_wdata = wdata;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address[11:0];
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycles = 0; cycles < 400 && !(b_done && d_done); cycles++) begin
      sample_point();
      if (s_axi_bvalid && w_done) begin
        b_done = 1'b1;
        if (s_axi_bresp != OKAY) fail($sformatf("write of 0x%03h beside a read answered %0d", write_address, s_axi_bresp));
      end
      if (s_axi_rvalid && r_done) begin
        d_done = 1'b1;
        if (s_axi_rresp != OKAY || ((s_axi_rdata ^ expect_data) & mask) != 0)
          fail($sformatf("read of 0x%03h beside a write gave 0x%08h resp %0d, expected 0x%08h",
                         read_address[11:0], s_axi_rdata, s_axi_rresp, expect_data));
      end
      cfg_next();
      w_now = s_axi_awvalid && edge_awready && s_axi_wvalid && edge_wready;
      r_now = s_axi_arvalid && edge_arready;
      if (w_now && r_now) fail("a write and a read accepted in one cycle");
      if (r_now && !w_done) fail("a read accepted ahead of a waiting write");
      if ((s_axi_awvalid && edge_awready) != (s_axi_wvalid && edge_wready))
        fail("write address and data accepted apart");
      if (w_now) begin
        w_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (r_now) begin
        r_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (b_done) s_axi_bready = 1'b0;
      if (d_done) s_axi_rready = 1'b0;
    end
    if (!(b_done && d_done)) fail("a write and a read presented together did not both complete");
    axi_idle();
  endtask

  // A read beside one half of a write, the address alone or (argument bit 12) the data alone. The read
  // is accepted and answered while the other half is withheld, and the write is accepted whole once
  // that half arrives. The read address is then read again, so a read of the written register gives
  // the old value beside the half and the new one after the write.
  localparam int ANSWER_CYCLES = 400;     // clk_cfg cycles, the time-out of every access
  localparam int WITHHELD_CYCLES = 4;

  task automatic do_half_write(input logic [23:0] argument);
    logic [11:0] write_address;
    logic data_first;
    logic [31:0] wdata;
    logic [31:0] read_address;
    logic [31:0] expect_before;
    logic [31:0] expect_after;
    logic [31:0] mask;
    logic [31:0] data;
    logic [1:0] resp;
    int status;
    logic hit;
    logic r_done;
    logic d_done;
    logic w_done;
    logic b_done;
    string half;
    string other;
    write_address = argument[11:0];
    data_first = argument[12];
    wdata = cfg_data();
    read_address = cfg_data();
    expect_before = cfg_data();
    expect_after = cfg_data();
    mask = cfg_data();
    half = data_first ? "write data" : "write address";
    other = data_first ? "address" : "data";
    r_done = 1'b0;
    d_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;

    // read beside one half
    s_axi_awaddr = write_address;
    s_axi_wdata = wdata;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = !data_first;
    s_axi_wvalid = data_first;
    s_axi_araddr = read_address[11:0];
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycles = 0; cycles < ANSWER_CYCLES && !d_done; cycles++) begin
      sample_point();
      if (s_axi_bvalid) fail($sformatf("write of 0x%03h answered while only its %s was presented", write_address, half));
      if (s_axi_rvalid && !r_done)
        fail($sformatf("read of 0x%03h beside a %s alone: rvalid before the read was accepted", read_address[11:0], half));
      if (s_axi_rvalid && r_done) begin
        d_done = 1'b1;
        if (trace_axi)
          $display("cycle %0d: read 0x%03h beside a %s alone -> 0x%08h resp %0d in clk_cfg cycle %0d", dsp_cycle,
                   read_address[11:0], half, s_axi_rdata, s_axi_rresp, cycles);
        if (s_axi_rresp != OKAY || ((s_axi_rdata ^ expect_before) & mask) != 0)
          fail($sformatf("read of 0x%03h beside a %s alone gave 0x%08h resp %0d, expected 0x%08h",
                         read_address[11:0], half, s_axi_rdata, s_axi_rresp, expect_before));
      end
      cfg_next();
      if ((s_axi_awvalid && edge_awready) || (s_axi_wvalid && edge_wready))
        fail($sformatf("%s of a write to 0x%03h accepted without its %s", half, write_address, other));
      if (s_axi_arvalid && edge_arready) begin
        r_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (d_done) s_axi_rready = 1'b0;
    end

    // The read is withdrawn when it was never accepted, so that the write can still be checked.
    if (!d_done) begin
      fail($sformatf("read of 0x%03h beside a %s alone (write to 0x%03h) not %s within %0d clk_cfg cycles: %s",
                     read_address[11:0], half, write_address, r_done ? "answered" : "accepted", ANSWER_CYCLES,
                     "a write waits only when both its address and its data are presented"));
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end

    // the half stays alone
    for (int cycles = 0; cycles < WITHHELD_CYCLES; cycles++) begin
      sample_point();
      if (s_axi_bvalid) fail($sformatf("write of 0x%03h answered while only its %s was presented", write_address, half));
      cfg_next();
      if ((s_axi_awvalid && edge_awready) || (s_axi_wvalid && edge_wready))
        fail($sformatf("%s of a write to 0x%03h accepted without its %s", half, write_address, other));
    end

    // the other half arrives
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int cycles = 0; cycles < ANSWER_CYCLES && !b_done; cycles++) begin
      sample_point();
      if (s_axi_rvalid) fail($sformatf("rvalid during the write of 0x%03h", write_address));
      if (s_axi_bvalid && !w_done) fail($sformatf("write of 0x%03h: bvalid before the write was accepted", write_address));
      if (s_axi_bvalid && w_done) begin
        b_done = 1'b1;
        if (s_axi_bresp != OKAY)
          fail($sformatf("write of 0x%03h completed after a %s alone answered %0d", write_address, half, s_axi_bresp));
      end
      cfg_next();
      if ((s_axi_awvalid && edge_awready) != (s_axi_wvalid && edge_wready))
        fail($sformatf("write of 0x%03h: address and data accepted apart", write_address));
      if (s_axi_awvalid && edge_awready && s_axi_wvalid && edge_wready) begin
        w_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (b_done) s_axi_bready = 1'b0;
    end
    if (trace_axi) $display("cycle %0d: write 0x%03h <- 0x%08h in halves, %s first", dsp_cycle, write_address, wdata, half);
    if (!b_done)
      fail($sformatf("write of 0x%03h not %s within %0d clk_cfg cycles of its %s", write_address,
                     w_done ? "answered" : "accepted", ANSWER_CYCLES, other));
    axi_idle();

    // read address again
    axi_read(read_address[11:0], data, resp, status, hit);
    if (status != 0 || resp != OKAY || ((data ^ expect_after) & mask) != 0)
      fail($sformatf("read of 0x%03h after the write of 0x%03h gave 0x%08h resp %0d (status %0d), expected 0x%08h",
                     read_address[11:0], write_address, data, resp, status, expect_after));
  endtask

  // TEST MODES
  // With scan_clk held low the fast-domain registers get no pulse in shift or at a mode change,
  // and two in each capture. So a PPS pulse that comes and goes in shift, or in capture before
  // any fall of scan_en, is never seen, and PPS_TIME keeps its value.
  task automatic pps_pulse();
    pps_level = 1'b1;
    #200.0;
    pps_level = 1'b0;
    #300.0;
  endtask

  task automatic do_test_mode(input int captures);
    logic [31:0] time_low;
    logic [31:0] time_high;
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] pps_before;
    read_checked(REG_PPS_TIME_LO, time_low, 0, 0, OKAY, 1'b0, 1'b0);
    read_checked(REG_PPS_TIME_HI, time_high, 0, 0, OKAY, 1'b0, 1'b0);
    pps_before = pps_sta;
    axi_idle();

    // capture without a fall of scan_en, then shift, then captures between shifts
    test_mode = 1'b1;
    #300.0;
    pps_pulse();
    scan_en = 1'b1;
    #300.0;
    pps_pulse();
    for (int n = 0; n < captures; n++) begin
      scan_en = 1'b0;
      #400.0;
      scan_en = 1'b1;
      #300.0;
      pps_pulse();
    end

    // back to functional mode through capture
    scan_en = 1'b0;
    #200.0;
    test_mode = 1'b0;
    #300.0;
    pps_sta = pps_before;
    cfg_next();
    read_checked(REG_PPS_TIME_LO, low, 0, 0, OKAY, 1'b0, 1'b0);
    read_checked(REG_PPS_TIME_HI, high, 0, 0, OKAY, 1'b0, 1'b0);
    if (low != time_low || high[15:0] != time_high[15:0])
      fail($sformatf("PPS_TIME 0x%04h%08h after PPS pulses in test mode, 0x%04h%08h before: clk_dsp pulsed outside capture",
                     high[15:0], low, time_high[15:0], time_low));
  endtask

  task automatic do_figure_rate(input int ordinal);
    int first;
    int count;
    longint cycles;
    real rate;
    first = int'(cfg_data());
    count = int'(cfg_data());
    if (ordinal > segment_ordinal || segment_first[ordinal] + first + count >= global_pair) begin
      fail($sformatf("rate window of %0d pairs from %0d not reached in segment %0d", count, first, ordinal));
      return;
    end
    cycles = pair_stamp[segment_first[ordinal] + first + count] - pair_stamp[segment_first[ordinal] + first];
    rate = 2.0 * real'(count) / real'(cycles);
    $display("FIGURE samples_per_cycle %0.4f", rate);
    if (rate < 1.98) fail($sformatf("%0d samples in %0d cycles is below 1.98 per cycle", 2 * count, cycles));
  endtask

  task automatic do_figure_loop(input int on);
    int off;
    longint latency;
    off = int'(cfg_data());
    if (ref_length == 0) begin
      fail("loop latency measured without reference sequences");
      return;
    end
    if (on > segment_ordinal || off > segment_ordinal) begin
      fail("loop latency segments never came");
      return;
    end
    if (step_index[on] < 0 || step_index[off] < 0) begin
      fail("no output sample carries the phase step");
      return;
    end
    if (correction_index[off] >= 0)
      fail($sformatf("loop gains at zero, yet pair %0d differs from the uncorrected output", correction_index[off]));
    else
      $display("loop gains at zero: step at pair %0d, no correction, latency not measurable", step_index[off]);
    if (correction_index[on] < 0) begin
      fail("no output sample carries the loop's correction");
      return;
    end
    latency = pair_stamp[segment_first[on] + correction_index[on]] - pair_stamp[segment_first[on] + step_index[on]];
    $display("step at pair %0d, first correction at pair %0d", step_index[on], correction_index[on]);
    // The figure counts cycles, so it holds only if out_valid was high in every cycle of the window.
    if (latency != longint'(correction_index[on] - step_index[on])) begin
      fail($sformatf("out_valid has a gap between pairs %0d and %0d (%0d cycles for %0d pairs)", step_index[on],
                     correction_index[on], latency, correction_index[on] - step_index[on]));
      return;
    end
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency > 12) fail($sformatf("loop latency %0d cycles exceeds 12", latency));
  endtask

  // REPEATED PASSES
  // The idle run ends with two passes of the bench's own over the same table, gains and stream.
  // They must give the same pairs, as the output depends on nothing else.
  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  // All three resets for 40 clk_cfg cycles, above the 16 that the interface asks for.
  task automatic reset_domains();
    axi_idle();
    adc_rst_n = 1'b0;
    if (dsp_rst_n) dsp_fall_ns = $realtime;
    dsp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (40) @(posedge clk_cfg);
    #2.0;
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_next();
  endtask

  task automatic bench_write(input logic [11:0] address, input logic [31:0] data);
    write_checked(address, data, OKAY, 1'b0, 1'b1);
  endtask

  // With no limit on the tries, only the watchdog ends the wait.
  task automatic wait_pass_state(input logic [1:0] state, input int tries, output logic reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int n = 0; tries == 0 || n < tries; n++) begin
      read_checked(REG_STATUS, status, 0, 0, OKAY, 1'b0, 1'b0);
      if (status[1:0] == state) begin
        reached = 1'b1;
        return;
      end
      dsp_cycles(16);
    end
  endtask

  // Segment table
  // Segment 0 has no third phase difference and the closing segment has one, so a first
  // segment that took any of the closing segment's words would show in the phase.
  function automatic logic [63:0] table_word(input int word);
    case (word)
      0: return 64'd600;
      1: return 64'h0000_0000_0100_0000;
      2: return 64'h0000_0000_0000_1000;
      3: return 64'h0000_0000_0000_0000;
      4: return 64'h0000_0000_1234_5678;
      5: return 64'h0000_0000_0123_4567;
      6: return 64'h0000_0000_0001_0000;
      7: return 64'h0000_0000_0000_0000;
      8: return 64'd400;
      9: return 64'h0000_FFFF_FF00_0000;
      10: return 64'h0000_0000_0000_0000;
      11: return 64'h0000_0000_0000_0010;
      12: return 64'h0000_0000_8000_0000;
      13: return 64'h0000_0000_FF00_0000;
      14: return 64'h0000_0000_0000_2000;
      15: return 64'h0000_0000_0000_0040;
      16: return 64'd0;
      17: return 64'h0000_0000_0200_0000;
      18: return 64'h0000_0000_0000_4000;
      19: return 64'h0000_0000_0000_0100;
      20: return 64'h0000_0000_4000_0000;
      21: return 64'h0000_0000_0200_0000;
      22: return 64'h0000_0000_0004_0000;
      default: return 64'h0000_0000_0020_0000;
    endcase
  endfunction

  task automatic load_table();
    logic [63:0] value;
    bench_write(REG_TABLE_ADDR, 32'd0);
    for (int word = 0; word < 24; word++) begin
      value = table_word(word);
      bench_write(REG_TABLE_DATA_LO, value[31:0]);
      bench_write(REG_TABLE_DATA_HI, value[63:32]);
    end
  endtask

  // Digitizer stream
  // Both passes get the same frames, with payloads from a hash of the frame and word number.
  function automatic logic [31:0] payload_word(input int frame, input int word);
    logic [31:0] state;
    logic [31:0] value;
    state = 32'h9E37_79B9 * 32'(frame * 1024 + word + 1);
    state = state ^ (state >> 15);
    state = state * 32'h85EB_CA6B;
    state = state ^ (state >> 13);
    for (int lane = 0; lane < 4; lane++) value[8 * lane +: 8] = 8'($signed(state[8 * lane +: 8]) >>> 1);
    if (value[31:29] == 3'b000 && value[23:0] == 24'd512) value[29] = 1'b1;
    return value;
  endfunction

  function automatic logic [31:0] frame_word(input int frame, input int word);
    case (word)
      0: return {2'b00, 30'd5000};
      1: return 32'(frame);
      2: return 32'd512;
      3, 4, 5, 6, 7: return 32'd0;
      default: return payload_word(frame, word);
    endcase
  endfunction

  function automatic void repeat_stream_step();
    if (stream_word < REPEAT_FRAMES * 1024) begin
      adc_valid = 1'b1;
      adc_data = frame_word(stream_word / 1024, stream_word % 1024);
      stream_word++;
    end else begin
      adc_valid = 1'b0;
      adc_data = IDLE_DATA;
      repeat_stream = 1'b0;
    end
  endfunction

  function automatic void record_pair();
    if (!out_valid || !recording) return;
    if (pass_pairs[pass_index] < MAX_PAIRS) pass_record[pass_index][pass_pairs[pass_index]] = out_data;
    pass_pairs[pass_index]++;
  endfunction

  // Passes
  // A pass is armed with ARM_TIME at its reset value 0, so it starts as soon as the arm reaches clk_dsp.
  task automatic run_bench_pass(input int index);
    logic reached;
    pass_index = index;
    pass_pairs[index] = 0;
    recording = 1'b1;
    bench_write(REG_CONTROL, 32'h1);
    wait_pass_state(PASS_RUNNING, 20, reached);
    if (!reached) begin
      fail($sformatf("bench pass %0d never ran", index));
      recording = 1'b0;
      return;
    end
    dsp_cycles(32);
    stream_word = 0;
    repeat_stream = 1'b1;
    wait_pass_state(PASS_IDLE, 0, reached);
    wait (!repeat_stream);
    recording = 1'b0;
    $display("bench pass %0d: %0d pairs", index, pass_pairs[index]);
  endtask

  task automatic compare_passes(input int first, input int second);
    int count;
    if (pass_pairs[first] < 900)
      fail($sformatf("bench pass %0d gave %0d pairs, fewer than the 1,000 of its table less the pipeline", first,
                     pass_pairs[first]));
    count = pass_pairs[first] > pass_pairs[second] ? pass_pairs[first] : pass_pairs[second];
    if (count > MAX_PAIRS) count = MAX_PAIRS;
    for (int pair = 0; pair < count; pair++) begin
      if (pair >= pass_pairs[first] || pair >= pass_pairs[second] || pass_record[first][pair] !== pass_record[second][pair]) begin
        fail($sformatf("pair %0d differs between bench passes %0d and %0d (0x%08h and 0x%08h, %0d and %0d pairs in all)",
                       pair, first, second, pass_record[first][pair], pass_record[second][pair], pass_pairs[first],
                       pass_pairs[second]));
        return;
      end
    end
  endtask

  task automatic run_repeated_passes();
    $display("repeated passes from cycle %0d", dsp_cycle);
    repeat_phase = 1'b1;
    watchdog_cycles = dsp_cycle + REPEAT_WATCHDOG_CYCLES;
    reset_domains();
    bench_write(REG_LOOP_GAIN, 32'h0000_0102);
    load_table();
    run_bench_pass(0);
    load_table();
    run_bench_pass(1);
    compare_passes(0, 1);
  endtask

  task automatic run_cfg_script();
    logic [35:0] entry;
    logic [7:0] code;
    logic [23:0] argument;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    forever begin
      entry = cfg_script[cfg_pointer];
      cfg_pointer++;
      if (entry[35:32] != 4'h1) begin
        fail($sformatf("cfg script entry %0d is not an operation", cfg_pointer - 1));
        finish_run();
        return;
      end
      code = entry[31:24];
      argument = entry[23:0];
      case (code)
        OP_WRITE: begin
          value = cfg_data();
          write_checked(argument[11:0], value, argument[13:12], argument[14], argument[15]);
        end
        OP_READ: begin
          value = cfg_data();
          mask = cfg_data();
          read_checked(argument[11:0], data, value, mask, argument[13:12], argument[14], 1'b1);
        end
        OP_WAIT, OP_WAIT_STRICT: begin
          if (code == OP_WAIT_STRICT && run_time() > longint'(argument) + 1)
            fail($sformatf("script reached its wait for cycle %0d at cycle %0d", argument, run_time()));
          while (run_time() < longint'(argument)) cfg_next();
        end
        OP_READ_EITHER: begin
          logic [31:0] other;
          value = cfg_data();
          other = cfg_data();
          mask = cfg_data();
          read_checked(argument[11:0], data, value, 0, OKAY, 1'b0, 1'b0);
          if (((data ^ value) & mask) != 0 && ((data ^ other) & mask) != 0)
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h or 0x%08h", argument[11:0], data, value, other));
        end
        OP_RESET: do_reset(argument);
        OP_PPS: pps_level = argument[0];
        OP_PPS_CHECK: begin
          logic [31:0] first;
          logic [31:0] second;
          first = cfg_data();
          second = cfg_data();
          read_checked(REG_PPS_TIME_LO, data, pps_sta[31:0], 32'hFFFF_FFFF, OKAY, 1'b0, 1'b1);
          read_checked(REG_PPS_TIME_HI, data, {16'h0, pps_sta[47:32]}, 32'h0000_FFFF, OKAY, 1'b0, 1'b1);
          read_checked(REG_PPS_FRAME, data, 0, 0, OKAY, 1'b0, 1'b0);
          if (data[16:0] != first[16:0] && data[16:0] != second[16:0])
            fail($sformatf("PPS_FRAME %0d, the model gives %0d or %0d", data[16:0], first, second));
        end
        OP_LOG_CHECK: do_log_check(int'(argument));
        OP_PAIR_COUNT: read_checked(REG_PAIR_COUNT, data, 32'(pair_counter), 32'hFFFF_FFFF, OKAY, 1'b0, 1'b1);
        OP_LOG_SWEEP: do_log_sweep(int'(argument));
        OP_RECORD_BIT: begin
          value = cfg_data();
          mask = cfg_data();
          read_checked(value[11:0], data, 0, 0, OKAY, 1'b0, 1'b0);
          slot_value[argument[5:0]] = (((data & mask) != 0) ^ argument[8]) ? 1 : 0;
        end
        OP_RECORD_BELOW: begin
          value = cfg_data();
          mask = cfg_data();
          slot_value[argument[5:0]] = (slot_value[value[5:0]] < longint'(mask)) ? 1 : 0;
        end
        OP_RECORD_SEGMENT: begin
          if (segment_open) slot_value[argument[5:0]] = segment_pairs;
          else if (segment_ordinal >= 0) slot_value[argument[5:0]] = segment_count[segment_ordinal];
          else slot_value[argument[5:0]] = 0;
        end
        OP_CHECK_STEP: begin
          string outcomes;
          value = cfg_data();
          outcomes = "";
          for (int n = 0; n < int'(value); n++) outcomes = {outcomes, $sformatf("%0d", slot_value[6'(int'(argument[5:0]) + n)])};
          $display("collision sweep from slot %0d: %s", argument[5:0], outcomes);
          if (slot_value[argument[5:0]] != 0 || slot_value[6'(int'(argument[5:0]) + int'(value) - 1)] != 1)
            fail($sformatf("collision sweep from slot %0d does not go from 0 to 1", argument[5:0]));
          for (int n = 1; n < int'(value); n++)
            if (slot_value[6'(int'(argument[5:0]) + n)] < slot_value[6'(int'(argument[5:0]) + n - 1)])
              fail($sformatf("collision sweep goes back at slot %0d", int'(argument[5:0]) + n));
        end
        OP_CHECK_ONE: begin
          value = cfg_data();
          mask = cfg_data();
          if ((slot_value[argument[5:0]] >= longint'(mask)) == (slot_value[value[5:0]] >= longint'(mask)))
            fail($sformatf("table word written at the swap reached %0s table (pass lengths %0d and %0d)",
                           slot_value[argument[5:0]] >= longint'(mask) ? "both" : "neither",
                           slot_value[argument[5:0]], slot_value[value[5:0]]));
        end
        OP_FIGURE_RATE: do_figure_rate(int'(argument));
        OP_BOTH: do_both(argument[11:0]);
        OP_FIGURE_LOOP: do_figure_loop(int'(argument));
        OP_ACCESS_RESET: do_access_reset(argument);
        OP_NOTE: $display("note %0d at cycle %0d", argument, dsp_cycle);
        OP_TEST_MODE: do_test_mode(int'(argument[7:0]));
        OP_RESET_PRESENTED: do_reset_presented(argument);
        OP_PASS_COUNTS: do_pass_counts(int'(argument));
        OP_LOG_EXPECT: do_log_expect(int'(argument));
        OP_HALF_WRITE: do_half_write(argument);
        OP_END: begin
          if (test == "idle") run_repeated_passes();
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("unknown cfg operation 0x%02h", code));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    close_segment();
    if (out_script[out_pointer][35:32] != 4'hF)
      fail($sformatf("the model has output segments that never came (checked %0d)", segment_ordinal + 1));
    $display("%0d output pairs in %0d segments, %0d cycles", global_pair, segment_ordinal + 1, dsp_cycle);
    if (hold_changes > 0) begin
      errors++;
      $display("ERROR: out_data changed %0d times with out_valid low", hold_changes);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // MAIN
  task automatic setup_failed(input string text);
    $display("%s", text);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic main();
    string base;
    int handle;
    real period_ns;
    if (!$value$plusargs("test=%s", test)) begin
      setup_failed("no +test=NAME given");
      return;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) $display("period_ns %0.3f", period_ns);
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_axi = $test$plusargs("trace_axi");
    base = {"tb/vectors/", test};
    handle = $fopen({base, ".run"}, "r");
    if (handle == 0) begin
      setup_failed({"missing ", base, ".run"});
      return;
    end
    $fclose(handle);
    for (int n = 0; n < 16; n++) run_params[n] = '0;
    for (int n = 0; n < CFG_DEPTH; n++) cfg_script[n] = {4'h1, OP_END, 24'h0};
    for (int n = 0; n < OUT_DEPTH; n++) out_script[n] = {4'hF, 32'h0};
    for (int n = 0; n < ADC_DEPTH; n++) adc_script[n] = {4'h3, 32'h0};
    for (int n = 0; n < 256; n++) seen_log_valid[n] = 1'b0;
    for (int n = 0; n < SLOTS; n++) slot_value[n] = -1;
    $readmemh({base, ".run"}, run_params);
    $readmemh({base, ".adc"}, adc_script);
    $readmemh({base, ".cfg"}, cfg_script);
    $readmemh({base, ".out"}, out_script);
    $readmemh({base, ".log"}, log_expected);
    handle = $fopen({base, ".ref"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({base, ".ref"}, loop_refs);
      ref_length = int'(loop_refs[0][31:0]);
    end
    if (run_params[0] != 32'hD4FE_0001) begin
      setup_failed({base, ".run is not a drfe_tb run description"});
      return;
    end
    dsp_period_ps = longint'(run_params[1]);
    adc_period_ps = longint'(run_params[2]);
    adc_phase_ps = longint'(run_params[3]);
    sta_start = {run_params[5][15:0], run_params[4]};
    tag_tolerance = int'(run_params[6]);
    watchdog_cycles = longint'(run_params[7]);
    quiet_cycles = longint'(run_params[8]);
    void'($urandom(run_params[9]));
    sta_time = sta_start;
    $display("run %s: clk_dsp %0d ps, clk_adc %0d ps, clk_cfg %0d ps", test, dsp_period_ps, adc_period_ps,
             2 * dsp_period_ps);
    fork
      dsp_clock();
      adc_clock();
      ready_monitor();
    join_none
    cfg_next();
    started = 1'b1;
    run_cfg_script();
  endtask

  initial main();

endmodule
