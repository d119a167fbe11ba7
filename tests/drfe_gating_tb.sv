// Idle clock gating, capture pulses and pass repeatability of drfe, seen at the root gate cells.
`timescale 1ns/1ps

module drfe_gating_tb;

  import drfe_gating_probe_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h014;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h018;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h01C;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h020;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] PASS_IDLE = 2'd0;
  localparam logic [1:0] PASS_RUNNING = 2'd2;

  localparam int HOLD_CYCLES = 16;      // gates close this long after a pass end
  localparam int SETTLE_CYCLES = 64;    // idle windows start this long after the last event
  localparam int IDLE_CYCLES = 600;
  localparam int FRAMES = 5;
  localparam int MAX_PAIRS = 4096;
  localparam longint WATCHDOG_CYCLES = 60000;

  // PORTS
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic clk_cfg = 1'b0;
  logic adc_rst_n = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [47:0] sta_time = 48'h0000_0100_0000;
  logic sta_pps = 1'b0;
  logic [31:0] out_data;
  logic out_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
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
    .s_axi_wstrb(4'hF),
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
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // The gate cells keep their instance names in the flattened netlist, so the probes find them there too.
  bind sg13g2_slgcp_1 drfe_gating_probe u_gating_probe (
    .enable(GATE),
    .clk_gated(GCLK)
  );

  // BENCH STATE
  string test = "";
  real dsp_period_ns = 8.333;
  real adc_period_ns = 8.332;
  int errors = 0;
  longint dsp_cycle = 0;
  logic finished = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, dsp_cycle, text);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // CLOCKS AND STATION TIME
  // clk_cfg is clk_dsp divided by two with rising edges aligned.
  initial begin
    #5.0;
    forever begin
      clk_dsp = 1'b1;
      clk_cfg = ~clk_cfg;
      #1.0;
      sta_time = sta_time + 48'd1;
      #(dsp_period_ns / 2.0 - 1.0);
      clk_dsp = 1'b0;
      #(dsp_period_ns / 2.0);
      dsp_cycle++;
      if (dsp_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    end
  end

  initial begin
    #7.3;
    forever begin
      clk_adc = 1'b1;
      #(adc_period_ns / 2.0);
      clk_adc = 1'b0;
      #(adc_period_ns / 2.0);
    end
  end

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  // AXI4-LITE MASTER
  // Inputs change 2 ns after a clk_cfg edge, and ready and valid are sampled 12 ns after it.
  real cfg_edge_ns;
  real accept_ns;
  real response_ns;

  task automatic cfg_next();
    @(posedge clk_cfg);
    cfg_edge_ns = $realtime;
    #2.0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic accepted;
    accepted = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycles = 0; cycles < 200; cycles++) begin
      #10.0;
      if (s_axi_bvalid && accepted) begin
        response_ns = cfg_edge_ns;
        if (s_axi_bresp != OKAY) fail($sformatf("write of 0x%03h answered %0d, not OKAY", address, s_axi_bresp));
        cfg_next();
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_awready && s_axi_wready) begin
        cfg_next();
        accepted = 1'b1;
        accept_ns = cfg_edge_ns;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else begin
        cfg_next();
      end
    end
    fail($sformatf("write of 0x%03h: no response in 200 clk_cfg cycles", address));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic accepted;
    accepted = 1'b0;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycles = 0; cycles < 200; cycles++) begin
      #10.0;
      if (s_axi_rvalid && accepted) begin
        data = s_axi_rdata;
        if (s_axi_rresp != OKAY) fail($sformatf("read of 0x%03h answered %0d, not OKAY", address, s_axi_rresp));
        cfg_next();
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_arready) begin
        cfg_next();
        accepted = 1'b1;
        s_axi_arvalid = 1'b0;
      end else begin
        cfg_next();
      end
    end
    fail($sformatf("read of 0x%03h: no response in 200 clk_cfg cycles", address));
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // With no limit on the tries, only the watchdog ends the wait.
  task automatic wait_pass_state(input logic [1:0] state, input int tries, output logic reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int n = 0; tries == 0 || n < tries; n++) begin
      axi_read(REG_STATUS, status);
      if (status[1:0] == state) begin
        reached = 1'b1;
        return;
      end
      dsp_cycles(16);
    end
  endtask

  // RESETS
  // All three resets for 40 clk_cfg cycles, above the 16 that the interface asks for.
  task automatic reset_all();
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (40) @(posedge clk_cfg);
    #3.0;
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_next();
  endtask

  // SEGMENT TABLE
  // Segment 0 has no third phase difference and the closing segment has one, so a first
  // segment that took any of the closing segment's words would show in the phase.
  logic [63:0] table_words [24];

  function automatic logic [63:0] wide(input logic [47:0] value);
    return {16'h0000, value};
  endfunction

  initial begin
    table_words[0] = 64'd600;
    table_words[1] = wide(48'h0000_0100_0000);
    table_words[2] = wide(48'h0000_0000_1000);
    table_words[3] = wide(48'h0000_0000_0000);
    table_words[4] = 64'h0000_0000_1234_5678;
    table_words[5] = 64'h0000_0000_0123_4567;
    table_words[6] = 64'h0000_0000_0001_0000;
    table_words[7] = 64'h0000_0000_0000_0000;

    table_words[8] = 64'd400;
    table_words[9] = wide(48'hFFFF_FF00_0000);
    table_words[10] = wide(48'h0000_0000_0000);
    table_words[11] = wide(48'h0000_0000_0010);
    table_words[12] = 64'h0000_0000_8000_0000;
    table_words[13] = 64'h0000_0000_FF00_0000;
    table_words[14] = 64'h0000_0000_0000_2000;
    table_words[15] = 64'h0000_0000_0000_0040;

    table_words[16] = 64'd0;
    table_words[17] = wide(48'h0000_0200_0000);
    table_words[18] = wide(48'h0000_0000_4000);
    table_words[19] = wide(48'h0000_0000_0100);
    table_words[20] = 64'h0000_0000_4000_0000;
    table_words[21] = 64'h0000_0000_0200_0000;
    table_words[22] = 64'h0000_0000_0004_0000;
    table_words[23] = 64'h0000_0000_0020_0000;
  end

  task automatic load_table();
    axi_write(REG_TABLE_ADDR, 32'd0);
    for (int word = 0; word < 24; word++) begin
      axi_write(REG_TABLE_DATA_LO, table_words[word][31:0]);
      axi_write(REG_TABLE_DATA_HI, table_words[word][63:32]);
    end
  endtask

  // DIGITIZER STREAM
  // Every pass gets the same frames, with payloads from a hash of the frame and word number.
  logic streaming = 1'b0;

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

  task automatic send_frames();
    streaming = 1'b1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int word = 0; word < 1024; word++) begin
        @(posedge clk_adc);
        #1.0;
        adc_valid = 1'b1;
        adc_data = frame_word(frame, word);
      end
    end
    @(posedge clk_adc);
    #1.0;
    adc_valid = 1'b0;
    adc_data = '0;
    streaming = 1'b0;
  endtask

  // OUTPUT RECORD
  logic recording = 1'b0;
  int pass_index = 0;
  int pair_total [3];
  logic [31:0] pairs [3][MAX_PAIRS];

  always @(negedge clk_dsp) begin
    if (recording && out_valid) begin
      if (pair_total[pass_index] < MAX_PAIRS) pairs[pass_index][pair_total[pass_index]] = out_data;
      pair_total[pass_index]++;
    end
  end

  // IDLE CHECKS
  // While no pass is armed or running, the data-path clocks of both fast domains stop.
  task automatic check_idle(input string when);
    int dsp_before;
    int adc_before;
    dsp_cycles(SETTLE_CYCLES);
    dsp_before = edges[DSP_IDLE];
    adc_before = edges[ADC_IDLE];
    dsp_cycles(IDLE_CYCLES);
    if (edges[DSP_IDLE] != dsp_before)
      fail($sformatf("%s: %0d edges on the clk_dsp data-path branch in %0d idle cycles", when,
                     edges[DSP_IDLE] - dsp_before, IDLE_CYCLES));
    if (edges[ADC_IDLE] != adc_before)
      fail($sformatf("%s: %0d edges on the clk_adc data-path branch in %0d idle cycles", when,
                     edges[ADC_IDLE] - adc_before, IDLE_CYCLES));
    if (enable_level[DSP_IDLE] !== 1'b0 || enable_level[ADC_IDLE] !== 1'b0)
      fail($sformatf("%s: idle gate enables read %b (clk_dsp) and %b (clk_adc), not 0", when,
                     enable_level[DSP_IDLE], enable_level[ADC_IDLE]));
  endtask

  // CAPTURE
  // In capture each idle gate is held open by test_mode, so the data-path registers of both
  // fast domains get the controller's two pulses. scan_clk stays low, so shift gives none.
  function automatic string gate_name(input int gate);
    case (gate)
      DSP_IDLE: return "clk_dsp idle gate";
      ADC_IDLE: return "clk_adc idle gate";
      DSP_CONTROLLER: return "clk_dsp controller gate";
      default: return "clk_adc controller gate";
    endcase
  endfunction

  task automatic check_capture();
    int start_count [4];
    test_mode = 1'b1;
    scan_en = 1'b1;
    #300.0;
    for (int gate = 0; gate < 4; gate++) start_count[gate] = edges[gate];
    #300.0;
    for (int gate = 0; gate < 2; gate++) begin
      if (edges[gate] != start_count[gate])
        fail($sformatf("shift with scan_clk low: %0d pulses through the %s", edges[gate] - start_count[gate],
                       gate_name(gate)));
    end

    for (int gate = 0; gate < 4; gate++) start_count[gate] = edges[gate];
    scan_en = 1'b0;
    #600.0;
    for (int gate = 0; gate < 4; gate++) begin
      if (edges[gate] - start_count[gate] != 2)
        fail($sformatf("capture: %0d pulses through the %s, not 2", edges[gate] - start_count[gate],
                       gate_name(gate)));
    end

    for (int gate = 0; gate < 2; gate++) start_count[gate] = edges[gate];
    test_mode = 1'b0;
    #300.0;
    for (int gate = 0; gate < 2; gate++) begin
      if (edges[gate] != start_count[gate])
        fail($sformatf("return to func mode: %0d pulses through the %s while idle", edges[gate] - start_count[gate],
                       gate_name(gate)));
    end
  endtask

  // PASSES
  // A pass is armed with ARM_TIME at its reset value 0, so it starts as soon as the arm reaches clk_dsp.
  task automatic run_pass(input int index, input logic stop_early);
    logic reached;
    real dsp_close_ns;
    real adc_close_ns;
    real earliest_ns;
    real latest_ns;
    pass_index = index;
    pair_total[index] = 0;
    recording = 1'b1;
    axi_write(REG_CONTROL, 32'h1);
    wait_pass_state(PASS_RUNNING, 20, reached);
    if (!reached) begin
      fail($sformatf("pass %0d never ran", index));
      recording = 1'b0;
      return;
    end
    dsp_cycles(32);
    fork
      send_frames();
    join_none

    if (stop_early) begin
      for (int n = 0; n < 20000 && pair_total[index] < 300; n++) dsp_cycles(1);
      if (pair_total[index] < 300) fail($sformatf("pass %0d gave only %0d pairs", index, pair_total[index]));

      // Gate timing at STOP. The write acts in clk_dsp between its acceptance and its response,
      // the restart follows at once, and the gates close 16 clk_dsp cycles after the pass end.
      axi_write(REG_CONTROL, 32'h2);
      dsp_cycles(4 * HOLD_CYCLES);
      dsp_close_ns = last_edge_ns[DSP_IDLE];
      adc_close_ns = last_edge_ns[ADC_IDLE];
      earliest_ns = accept_ns + real'(HOLD_CYCLES) * dsp_period_ns - 0.5;
      latest_ns = response_ns + real'(HOLD_CYCLES + 1) * dsp_period_ns + 0.5;
      $display("STOP accepted at %0.3f ns and answered at %0.3f ns, last data-path edges at %0.3f ns (clk_dsp) and %0.3f ns (clk_adc)",
               accept_ns, response_ns, dsp_close_ns, adc_close_ns);
      if (dsp_close_ns < earliest_ns || dsp_close_ns > latest_ns)
        fail($sformatf("last clk_dsp data-path edge %0.1f cycles after the STOP write was accepted and %0.1f after its response, not at least 16 and at most 17",
                       (dsp_close_ns - accept_ns) / dsp_period_ns, (dsp_close_ns - response_ns) / dsp_period_ns));
      if (adc_close_ns < earliest_ns)
        fail($sformatf("last clk_adc data-path edge %0.1f cycles after the STOP write was accepted, inside the 16-cycle hold",
                       (adc_close_ns - accept_ns) / dsp_period_ns));
    end

    wait_pass_state(PASS_IDLE, 0, reached);
    wait (!streaming);
    recording = 1'b0;
    $display("pass %0d: %0d pairs", index, pair_total[index]);
  endtask

  // Two passes on equal tables, gains and streams must give the same pairs, as the output
  // depends on nothing else.
  task automatic compare_passes(input int first, input int second);
    int count;
    if (pair_total[first] < 900)
      fail($sformatf("pass %0d gave %0d pairs, fewer than the 1,000 of its table less the pipeline", first,
                     pair_total[first]));
    count = pair_total[first] > pair_total[second] ? pair_total[first] : pair_total[second];
    if (count > MAX_PAIRS) count = MAX_PAIRS;
    for (int pair = 0; pair < count; pair++) begin
      if (pair >= pair_total[first] || pair >= pair_total[second] || pairs[first][pair] !== pairs[second][pair]) begin
        fail($sformatf("pair %0d differs between passes %0d and %0d (0x%08h and 0x%08h, %0d and %0d pairs in all)",
                       pair, first, second, pairs[first][pair], pairs[second][pair], pair_total[first],
                       pair_total[second]));
        return;
      end
    end
  endtask

  // MAIN
  task automatic run_gating();
    check_capture();
    reset_all();
    axi_write(REG_LOOP_GAIN, 32'h0000_0102);
    load_table();
    check_idle("after the table load");

    run_pass(0, 1'b0);
    check_idle("after the first pass");

    load_table();
    run_pass(1, 1'b0);
    check_idle("after the second pass");
    compare_passes(0, 1);

    run_pass(2, 1'b1);
    check_idle("after STOP");
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) dsp_period_ns = period;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
    end else if (test != "gating") begin
      fail({"unknown test ", test});
    end else begin
      $display("run %s: clk_dsp %0.3f ns, clk_adc %0.3f ns", test, dsp_period_ns, adc_period_ns);
      reset_all();
      if (found[DSP_IDLE] != 1 || found[ADC_IDLE] != 1 || found[DSP_CONTROLLER] != 1 || found[ADC_CONTROLLER] != 1) begin
        fail($sformatf("root gate cells found: %0d, %0d, %0d, %0d, not one each", found[DSP_IDLE], found[ADC_IDLE],
                       found[DSP_CONTROLLER], found[ADC_CONTROLLER]));
      end else begin
        check_idle("after power-up");
        run_gating();
      end
    end
    finish_run();
  end

endmodule
