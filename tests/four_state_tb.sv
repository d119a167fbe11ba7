`timescale 1ns / 1ps

module four_state_tb;

  localparam real DSP_PERIOD_NS = 8.333;
  localparam real ADC_PERIOD_NS = 8.332;
  localparam real CFG_PERIOD_NS = 2.0 * DSP_PERIOD_NS;
  localparam real ADC_OFFSET_NS = 2.71;  // clk_adc is asynchronous, so start it off the clk_dsp edges
  localparam int RESET_CFG_CYCLES = 16;  // minimum reset length
  localparam int SETTLE_CFG_CYCLES = 4;  // outputs may be unknown this long after the release
  localparam int RUN_DSP_CYCLES = 400;
  localparam int AXI_TIMEOUT_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h44524645;

  logic clk_adc;
  logic adc_rst_n;
  logic [31:0] adc_data;
  logic adc_valid;
  logic clk_dsp;
  logic dsp_rst_n;
  logic [47:0] sta_time;
  logic sta_pps;
  wire [31:0] out_data;
  wire out_valid;
  logic clk_cfg;
  logic cfg_rst_n;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // DEVICE UNDER TEST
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

  // CLOCKS
  // Edges are placed from absolute times; clk_cfg rises with every other clk_dsp rise.
  initial begin : dsp_clock
    longint half;
    clk_dsp = 1'b0;
    clk_cfg = 1'b0;
    half = 0;
    forever begin
      half = half + 1;
      #(half * DSP_PERIOD_NS / 2.0 - $realtime);
      clk_dsp = ~clk_dsp;
      if (half % 4 == 1)
        clk_cfg = 1'b1;
      if (half % 4 == 3)
        clk_cfg = 1'b0;
    end
  end

  initial begin : adc_clock
    longint half;
    clk_adc = 1'b0;
    half = 0;
    #(ADC_OFFSET_NS);
    forever begin
      clk_adc = ~clk_adc;
      half = half + 1;
      #(ADC_OFFSET_NS + half * ADC_PERIOD_NS / 2.0 - $realtime);
    end
  end

  // INPUT STREAMS
  // Counting words keep the aligner hunting on known data.
  always @(posedge clk_adc) begin
    adc_data <= adc_data + 32'h01030507;
    adc_valid <= 1'b1;
  end

  always @(posedge clk_dsp)
    sta_time <= sta_time + 48'd1;

  // OUTPUT WATCH
  wire [89:0] watched;
  assign watched = {out_valid, out_data, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                    s_axi_rvalid, s_axi_rdata, s_axi_rresp, scan_out};

  bit checking;
  int violations;
  int axi_failures;
  int reported;
  real release_time;

  task automatic report_unknown(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = width == 32 ? 32'hffff_ffff : (32'd1 << width) - 32'd1;
    if ($isunknown(value & mask)) begin
      violations = violations + 1;
      if (reported < 40)
        $display("UNKNOWN %s = %h at t=%0.3f ns (%0.3f ns after the release)", name, value & mask, $realtime,
                 $realtime - release_time);
      reported = reported + 1;
    end
  endtask

  task automatic check_outputs();
    report_unknown("out_valid", {31'd0, out_valid}, 1);
    report_unknown("out_data", out_data, 32);
    report_unknown("s_axi_awready", {31'd0, s_axi_awready}, 1);
    report_unknown("s_axi_wready", {31'd0, s_axi_wready}, 1);
    report_unknown("s_axi_bvalid", {31'd0, s_axi_bvalid}, 1);
    report_unknown("s_axi_bresp", {30'd0, s_axi_bresp}, 2);
    report_unknown("s_axi_arready", {31'd0, s_axi_arready}, 1);
    report_unknown("s_axi_rvalid", {31'd0, s_axi_rvalid}, 1);
    report_unknown("s_axi_rdata", s_axi_rdata, 32);
    report_unknown("s_axi_rresp", {30'd0, s_axi_rresp}, 2);
    report_unknown("scan_out", {16'd0, scan_out}, 16);
  endtask

  // Every change is checked, and every clock edge as well, so a glitch to X is caught.
  always @(watched)
    if (checking)
      check_outputs();

  always @(clk_dsp or clk_cfg or clk_adc)
    if (checking)
      check_outputs();

  // Last moment each output became known, for the log
  real known_since [11];
  bit known_now [11];
  string watched_names [11] = '{"out_valid", "out_data", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
                               "s_axi_arready", "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp", "scan_out"};

  always @(watched or clk_dsp) begin
    logic [10:0] known;
    known = {!$isunknown(out_valid), !$isunknown(out_data), !$isunknown(s_axi_awready), !$isunknown(s_axi_wready),
             !$isunknown(s_axi_bvalid), !$isunknown(s_axi_bresp), !$isunknown(s_axi_arready),
             !$isunknown(s_axi_rvalid), !$isunknown(s_axi_rdata), !$isunknown(s_axi_rresp), !$isunknown(scan_out)};
    for (int index = 0; index < 11; index++) begin
      if (known[10 - index] && !known_now[index])
        known_since[index] = $realtime;
      known_now[index] = known[10 - index];
    end
  end

  // AXI4-LITE MASTER
  // Outputs are sampled at the clk_cfg edge, before the block's registers move.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    bit done;
    @(posedge clk_cfg);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    cycles = 0;
    done = 1'b0;
    while (!done && cycles < AXI_TIMEOUT_CYCLES) begin
      @(posedge clk_cfg);
      cycles = cycles + 1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      if (s_axi_rvalid === 1'b1) begin
        done = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
    end
    if (!done) begin
      $display("AXI read of 0x%03h got no response in %0d clk_cfg cycles", address, cycles);
      axi_failures = axi_failures + 1;
      data = 32'hx;
      response = 2'bxx;
      s_axi_arvalid <= 1'b0;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int cycles;
    bit done;
    @(posedge clk_cfg);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wvalid <= 1'b1;
    cycles = 0;
    done = 1'b0;
    while (!done && cycles < AXI_TIMEOUT_CYCLES) begin
      @(posedge clk_cfg);
      cycles = cycles + 1;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      if (s_axi_bvalid === 1'b1) begin
        done = 1'b1;
        response = s_axi_bresp;
      end
    end
    if (!done) begin
      $display("AXI write of 0x%03h got no response in %0d clk_cfg cycles", address, cycles);
      axi_failures = axi_failures + 1;
      response = 2'bxx;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end
  endtask

  task automatic axi_expect(input string what, input bit good, input logic [31:0] data, input logic [1:0] response);
    if (good) begin
      $display("AXI %s gave 0x%08h response %b at t=%0.3f ns", what, data, response, $realtime);
    end else begin
      $display("AXI %s gave 0x%08h response %b at t=%0.3f ns, wrong", what, data, response, $realtime);
      axi_failures = axi_failures + 1;
    end
  endtask

  // RESET AND RUN
  initial begin : run
    string dump;
    string unasserted;
    logic [31:0] data;
    logic [1:0] response;
    if ($value$plusargs("vcd=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, four_state_tb);
    end
    if (!$value$plusargs("reset_not_asserted=%s", unasserted))
      unasserted = "";
    checking = 1'b0;
    violations = 0;
    axi_failures = 0;
    reported = 0;
    release_time = 0.0;

    // All state starts unknown, and so do the reset ports until the first nanosecond.
    adc_rst_n = 1'bx;
    dsp_rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    adc_data = 32'h0;
    adc_valid = 1'b0;
    sta_time = 48'h0;
    sta_pps = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 12'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;

    #1.0;
    adc_rst_n = unasserted == "adc" ? 1'b1 : 1'b0;
    dsp_rst_n = unasserted == "dsp" ? 1'b1 : 1'b0;
    cfg_rst_n = unasserted == "cfg" ? 1'b1 : 1'b0;
    if (unasserted != "")
      $display("NOTE %s reset is not asserted in this run", unasserted);
    #(RESET_CFG_CYCLES * CFG_PERIOD_NS);
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_time = $realtime;

    // The first access goes out in the first clk_cfg cycle after the release.
    fork
      begin
        #(SETTLE_CFG_CYCLES * CFG_PERIOD_NS);
        checking = 1'b1;
        check_outputs();
      end
    join_none
    axi_read(12'h000, data, response);
    axi_expect("ID read", data === ID_VALUE && response === 2'b00, data, response);
    axi_write(12'h014, 32'h0000_1234, response);
    axi_expect("LOOP_GAIN write", response === 2'b00, 32'h0, response);
    axi_read(12'h014, data, response);
    axi_expect("LOOP_GAIN read", data === 32'h0000_1234 && response === 2'b00, data, response);
    axi_read(12'h008, data, response);
    axi_expect("STATUS read", !$isunknown(data) && response === 2'b00, data, response);
    axi_read(12'hffc, data, response);
    axi_expect("read of an unused address", data === 32'h0 && response === 2'b10, data, response);

    // Segment 0 runs 1,000 pairs and segment 1 ends the pass. The macros start unknown, so every
    // word that the engine reads is written first.
    axi_write(12'h018, 32'h0, response);
    axi_expect("TABLE_ADDR write", response === 2'b00, 32'h0, response);
    for (int word = 0; word < 16; word++) begin
      axi_write(12'h01c, word == 0 ? 32'd1000 : 32'd0, response);
      axi_expect("TABLE_DATA_LO write", response === 2'b00, 32'h0, response);
      axi_write(12'h020, 32'h0, response);
      axi_expect("TABLE_DATA_HI write", response === 2'b00, 32'h0, response);
    end

    // A pass armed for time 0 starts at once and opens the data-path clocks.
    axi_write(12'h004, 32'h0000_0001, response);
    axi_expect("CONTROL.ARM write", response === 2'b00, 32'h0, response);
    axi_read(12'h008, data, response);
    axi_expect("STATUS read, running", data[1:0] === 2'd2 && response === 2'b00, data, response);

    repeat (RUN_DSP_CYCLES)
      @(posedge clk_dsp);

    for (int index = 0; index < 11; index++)
      if (known_now[index])
        $display("KNOWN %s from %0.3f ns after the release", watched_names[index], known_since[index] - release_time);
      else
        $display("KNOWN %s never", watched_names[index]);
    $display("SUMMARY four-state reset_cfg_cycles=%0d checked_from_ns=%0.3f checked_to_ns=%0.3f unknown_samples=%0d axi_failures=%0d",
             RESET_CFG_CYCLES, release_time + SETTLE_CFG_CYCLES * CFG_PERIOD_NS, $realtime, violations, axi_failures);
    if (violations != 0 || axi_failures != 0)
      $fatal(1, "FAIL four-state: %0d samples of an output were X or Z after reset, %0d AXI accesses failed", violations,
             axi_failures);
    $display("PASS four-state");
    $finish;
  end

endmodule
