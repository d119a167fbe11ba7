`timescale 1ns/100fs

module queue_wait_tb;

  localparam real DSP_PERIOD_NS = 8.333;
  localparam real ADC_PERIOD_NS = 8.332;
  localparam real DSP_START_NS = 5.0;
  localparam longint WAIT_FULL = 4095;
  localparam int SINGLE_HEADERS = 120;
  localparam int BURSTS = 8;            // bursts of each size
  localparam int RESET_CYCLES = 40;
  localparam longint WATCHDOG_CYCLES = 300000;

  // PORTS
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic adc_rst_n = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic pass_running = 1'b0;
  logic payload_write = 1'b0;
  logic [31:0] payload_data = '0;
  logic header_push = 1'b0;
  logic [47:0] header_index = '0;
  logic [16:0] header_frame = '0;
  logic header_loss = 1'b0;
  logic header_pop = 1'b0;
  logic read_enable = 1'b0;
  logic skip_enable = 1'b0;
  logic adc_restart;
  logic frame_space;
  logic dsp_restart;
  logic header_valid;
  logic [47:0] head_index;
  logic [16:0] head_frame;
  logic [10:0] head_address;
  logic head_loss;
  logic [11:0] head_wait;
  logic word_available;
  logic payload_complete;
  logic [10:0] read_pointer;
  logic [31:0] read_data;

  drfe_frame_buffer dut (.*);

  // BENCH STATE
  int seed = 1;
  real adc_start_ns;
  int errors = 0;
  longint dsp_cycle = 0;
  longint adc_cycle = 0;
  int next_frame = 0;
  longint push_cycle [4];    // clk_dsp cycle of each push of a burst
  int push_frame [4];
  longint latency_low = 1000;
  longint latency_high = -1;
  int latency_count = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR at cycle %0d: %s", dsp_cycle, text);
  endfunction

  task automatic finish_run();
    $display("%0d clk_dsp cycles, %0d clk_adc cycles", dsp_cycle, adc_cycle);
    if (errors == 0) $display("QUEUE WAIT PASS");
    else $display("QUEUE WAIT FAIL (%0d errors)", errors);
    $finish;
  endtask

  // CLOCKS
  // Edges are placed from their ordinal, because rounding each period would lose the 1 ps between the clocks.
  // The clk_adc start has half a picosecond on top, so that no clk_adc edge meets a clk_dsp edge or a bench step
  // and the push of a header falls into a known clk_dsp cycle.
  task automatic run_clock(ref logic clock, ref longint cycle, input real start_ns, input real period_ns);
    forever begin
      #(start_ns + real'(cycle) * period_ns - $realtime);
      clock = 1'b1;
      cycle++;
      #(start_ns + (real'(cycle) - 0.5) * period_ns - $realtime);
      clock = 1'b0;
    end
  endtask

  initial begin
    wait (dsp_cycle > WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // Inputs change 1 ns after the edge of their clock.
  task automatic dsp_steps(input longint count);
    repeat (count) begin
      @(posedge clk_dsp);
      #1.0;
    end
  endtask

  task automatic adc_steps(input longint count);
    repeat (count) begin
      @(posedge clk_adc);
      #1.0;
    end
  endtask

  // DATA PATH START AND RESTART
  task automatic await_frame_space();
    int cycles;
    cycles = 0;
    while (frame_space !== 1'b1) begin
      adc_steps(1);
      if (++cycles > 200) begin
        fail("frame_space still low 200 clk_adc cycles after the start");
        return;
      end
    end
  endtask

  task automatic reset_all();
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    pass_running = 1'b0;
    dsp_steps(RESET_CYCLES);
    dsp_rst_n = 1'b1;
    adc_steps(1);
    adc_rst_n = 1'b1;
    dsp_steps(4);
  endtask

  task automatic restart(input string way);
    case (way)
      "pass": begin
        pass_running = 1'b0;
        dsp_steps(RESET_CYCLES);
      end
      "clk_adc reset": begin
        adc_rst_n = 1'b0;
        adc_steps(RESET_CYCLES);
        adc_rst_n = 1'b1;
      end
      default: begin
        dsp_rst_n = 1'b0;
        pass_running = 1'b0;
        dsp_steps(RESET_CYCLES);
        dsp_rst_n = 1'b1;
        dsp_steps(4);
      end
    endcase
    pass_running = 1'b1;
    await_frame_space();
    dsp_steps(1);
    if (header_valid !== 1'b0) fail($sformatf("header_valid high after the restart by %s", way));
  endtask

  // HEADERS
  // The headers of a burst are pushed in consecutive clk_adc cycles. The first one enters an empty queue, and the
  // cycle in which header_valid rises for it gives the crossing latency from its push.
  task automatic push_headers(input int count);
    adc_steps(1);
    if (frame_space !== 1'b1) fail("frame_space low before a push into an empty queue");
    for (int i = 0; i < count; i++) begin
      header_push = 1'b1;
      header_frame = 17'(next_frame);
      header_index = 48'(next_frame);
      push_frame[i] = next_frame;
      next_frame++;
      @(posedge clk_adc);
      push_cycle[i] = dsp_cycle;
      #1.0;
    end
    header_push = 1'b0;
  endtask

  // The clk_dsp side watches from the start of the burst, because the last push of four falls after the rise of
  // header_valid.
  task automatic enqueue(input int count, output longint visible);
    visible = -1;
    if (header_valid !== 1'b0) fail("header_valid high before a push into an empty queue");
    fork
      push_headers(count);
      begin
        int cycles;
        cycles = 0;
        do begin
          dsp_steps(1);
          cycles++;
        end while (header_valid !== 1'b1 && cycles < 100);
        if (header_valid === 1'b1) visible = dsp_cycle;
      end
    join
    if (visible < 0) begin
      fail($sformatf("header_valid still low 100 cycles after the push of frame %0d", push_frame[0]));
      return;
    end
    latency_low = (visible - push_cycle[0] < latency_low) ? visible - push_cycle[0] : latency_low;
    latency_high = (visible - push_cycle[0] > latency_high) ? visible - push_cycle[0] : latency_high;
    latency_count++;
  endtask

  // Takes the head in this cycle. Its wait must lie from low to high cycles after the event named in since, both
  // held at the full count.
  task automatic take_head(input int frame, input longint low, input longint high, input string since);
    string expected;
    low = (low > WAIT_FULL) ? WAIT_FULL : low;
    high = (high > WAIT_FULL) ? WAIT_FULL : high;
    expected = (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
    if (header_valid !== 1'b1) begin
      fail($sformatf("header_valid low where frame %0d is due to be taken", frame));
      return;
    end
    if (head_frame !== 17'(frame)) fail($sformatf("head_frame %0d, not frame %0d", head_frame, frame));
    if (head_wait < low || head_wait > high)
      fail($sformatf("frame %0d: head_wait %0d at its take, not %s as counted from %s", frame, head_wait, expected,
                     since));
    header_pop = 1'b1;
    dsp_steps(1);
    header_pop = 1'b0;
  endtask

  // The first header of a burst is checked from the rise of header_valid, the headers behind it from their
  // pushes with the crossing latency seen so far.
  task automatic take_burst(input int count, input longint visible, input int gap_low, input int gap_high);
    if (visible < 0) return;
    for (int i = 0; i < count; i++) begin
      dsp_steps($urandom_range(gap_high, gap_low));
      if (i == 0) take_head(push_frame[i], dsp_cycle - visible, dsp_cycle - visible, "the rise of header_valid");
      else take_head(push_frame[i], dsp_cycle - push_cycle[i] - latency_high, dsp_cycle - push_cycle[i] - latency_low,
                     "its push");
    end
  endtask

  task automatic burst(input int count, input int gap_low, input int gap_high);
    longint visible;
    enqueue(count, visible);
    take_burst(count, visible, gap_low, gap_high);
    dsp_steps($urandom_range(40, 10));
  endtask

  // RUN
  initial begin
    longint visible;
    string restarts [3] = '{"pass", "clk_adc reset", "clk_dsp reset"};
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    adc_start_ns = DSP_START_NS + real'($urandom_range(8331)) / 1000.0 + 0.0005;
    $display("seed %0d, clk_adc starts %0.4f ns after clk_dsp", seed, adc_start_ns - DSP_START_NS);
    fork
      run_clock(clk_dsp, dsp_cycle, DSP_START_NS, DSP_PERIOD_NS);
      run_clock(clk_adc, adc_cycle, adc_start_ns, ADC_PERIOD_NS);
    join_none

    reset_all();
    pass_running = 1'b1;
    await_frame_space();

    // single headers, the first four taken in their first to fourth cycle
    for (int n = 0; n < SINGLE_HEADERS; n++) begin
      int delay;
      delay = (n < 4) ? n : $urandom_range(600);
      burst(1, delay, delay);
    end
    $display("crossing latency %0d to %0d clk_dsp cycles over %0d headers into an empty queue",
             latency_low, latency_high, latency_count);

    // two to four headers queued, taken hundreds of cycles apart
    for (int count = 2; count <= 4; count++) begin
      repeat (BURSTS) burst(count, 200, 900);
    end

    // full count, at the head and behind it
    burst(1, 4094, 4094);
    burst(1, 4095, 4095);
    burst(1, 4096, 4096);
    burst(1, 5000, 5000);
    burst(3, 4300, 4300);

    // restarts with four headers held past the full count
    foreach (restarts[k]) begin
      enqueue(4, visible);
      dsp_steps(4200);
      restart(restarts[k]);
      burst(4, 200, 900);
    end

    $display("crossing latency %0d to %0d clk_dsp cycles over %0d headers into an empty queue",
             latency_low, latency_high, latency_count);
    finish_run();
  end

endmodule
