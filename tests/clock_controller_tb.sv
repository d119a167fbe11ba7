`timescale 1ns / 1ps

module clock_controller_tb;

  parameter real PERIOD_NS = 8.333;
  parameter real SLOW_PERIOD_NS = 8.333;  // slower fast clock, sets the scan_clk guard
  parameter string DOMAIN = "clk_dsp";
  parameter int PHASES = 16;
  parameter bit ACTIVE_SYNC = 1'b0;  // clk_adc takes the activity from clk_dsp

  localparam real HALF_NS = PERIOD_NS / 2.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real SCAN_HIGH_NS = 20.0;
  localparam real GUARD_NS = 4.0 * SLOW_PERIOD_NS;
  localparam real WIDTH_TOLERANCE = 0.05;
  localparam real RUNT_FRACTION = 0.40;
  // Rising edges from the scan_en fall to the first capture pulse. The controller sees the fall
  // on the first edge after it, so 4 to 6 cycles after that may be edge 7.
  localparam int START_MIN = 4;
  localparam int START_MAX = 7;
  localparam int SHIFT_PULSES = 3;
  localparam int MAX_MESSAGES = 40;

  // Windows of the stimulus timeline
  localparam int FUNC = 0;
  localparam int SETTLE = 1;
  localparam int BLOCKED = 2;
  localparam int SHIFT = 3;
  localparam int CAPTURE = 4;

  // Ways into and out of test mode
  localparam int SEPARATE = 0;
  localparam int JOINT = 1;

  logic port_clock;
  logic scan_clock;
  logic test_mode;
  logic scan_en;
  logic reset_n;
  logic active;
  wire tree_always;
  wire tree_gated;

  // DEVICE UNDER TEST
  drfe_clock_root #(
    .FAST_DOMAIN(1'b1),
    .ACTIVE_SYNC(ACTIVE_SYNC)
  ) dut (
    .clk(port_clock),
    .scan_clk(scan_clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(reset_n),
    .active(active),
    .clk_always(tree_always),
    .clk_gated(tree_gated)
  );

  // CLOCKS
  // Edges are placed from absolute times so that 1 ps rounding does not accumulate.
  initial begin : port_clock_generator
    longint half;
    port_clock = 1'b1;
    half = 0;
    forever begin
      half = half + 1;
      #(half * HALF_NS - $realtime);
      port_clock = ~port_clock;
    end
  end

  // A tester that ignores the scan_clk guard, for the failing case only
  bit free_scan_clock;
  initial begin : free_scan_clock_generator
    if ($test$plusargs("scan_clk_free_running")) begin
      forever begin
        #(SCAN_PERIOD_NS - SCAN_HIGH_NS);
        scan_clock = 1'b1;
        #(SCAN_HIGH_NS);
        scan_clock = 1'b0;
      end
    end
  end

  // PULSE RECORDING
  int window;
  int window_number;
  int change_edge;
  bit checking;
  int violations;
  int messages;

  real last_rise [2];
  real last_fall [2];
  logic last_level [2];
  int rise_window [2];
  int rise_window_number [2];
  int window_fast [2];
  int window_scan [2];
  real first_capture_rise [2];
  real second_capture_rise [2];
  int first_capture_edge [2];

  int total_func [2];
  int total_settle [2];
  int total_capture [2];
  int total_scan [2];
  int captures;
  int sequences;
  int start_seen_min;
  int start_seen_max;
  real high_seen_min;
  real high_seen_max;

  int scan_issued;

  function automatic string branch_name(input int branch);
    return branch == 0 ? "always" : "gated";
  endfunction

  function automatic string window_name(input int which);
    case (which)
      FUNC: return "func";
      SETTLE: return "settle";
      BLOCKED: return "test-idle";
      SHIFT: return "shift";
      default: return "capture";
    endcase
  endfunction

  function automatic void violation(input int branch, input string text);
    violations = violations + 1;
    if (messages < MAX_MESSAGES)
      $display("VIOLATION %s %s t=%0.3f ns window=%s#%0d: %s", DOMAIN, branch_name(branch), $realtime,
               window_name(window), window_number, text);
    messages = messages + 1;
  endfunction

  function automatic void pulse_seen(input int branch, input real rise, input real high);
    bit fast;
    bit scan;
    int edges;
    fast = high >= HALF_NS * (1.0 - WIDTH_TOLERANCE) && high <= HALF_NS * (1.0 + WIDTH_TOLERANCE);
    scan = high >= SCAN_HIGH_NS * (1.0 - WIDTH_TOLERANCE) && high <= SCAN_HIGH_NS * (1.0 + WIDTH_TOLERANCE);
    if (high < RUNT_FRACTION * HALF_NS)
      violation(branch, $sformatf("runt high %0.3f ns at rise %0.3f ns", high, rise));
    else if (!fast && !scan)
      violation(branch, $sformatf("high time %0.3f ns at rise %0.3f ns is neither half a period nor a scan_clk pulse",
                                  high, rise));
    if (fast) begin
      if (high < high_seen_min)
        high_seen_min = high;
      if (high > high_seen_max)
        high_seen_max = high;
    end

    // The pulse belongs to the window in which it rose
    if (rise_window_number[branch] != window_number && rise_window[branch] != FUNC && rise_window[branch] != SETTLE)
      violation(branch, $sformatf("pulse rising at %0.3f ns in %s ended in a later window", rise,
                                  window_name(rise_window[branch])));
    case (rise_window[branch])
      FUNC: begin
        if (scan)
          violation(branch, $sformatf("scan_clk pulse at %0.3f ns in func", rise));
        if (fast)
          total_func[branch] = total_func[branch] + 1;
      end
      SETTLE: begin
        if (scan)
          violation(branch, $sformatf("scan_clk pulse at %0.3f ns within the guard after a mode change", rise));
        if (fast)
          total_settle[branch] = total_settle[branch] + 1;
      end
      BLOCKED: begin
        violation(branch, $sformatf("pulse at %0.3f ns (high %0.3f ns) in test mode before any capture", rise, high));
      end
      SHIFT: begin
        if (scan)
          window_scan[branch] = window_scan[branch] + 1;
        else
          violation(branch, $sformatf("pulse of high %0.3f ns at %0.3f ns in shift", high, rise));
      end
      CAPTURE: begin
        if (scan)
          violation(branch, $sformatf("scan_clk pulse at %0.3f ns passed in capture", rise));
        if (fast) begin
          window_fast[branch] = window_fast[branch] + 1;
          edges = $rtoi(rise / PERIOD_NS + 0.5) - change_edge;
          if (window_fast[branch] == 1) begin
            first_capture_rise[branch] = rise;
            first_capture_edge[branch] = edges;
          end
          if (window_fast[branch] == 2)
            second_capture_rise[branch] = rise;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void edge_seen(input int branch, input logic level);
    real now;
    real low;
    now = $realtime;
    if (!checking) begin
      last_level[branch] = level;
      if (level === 1'b1)
        last_rise[branch] = now;
      if (level === 1'b0)
        last_fall[branch] = now;
      return;
    end
    if (level !== 1'b0 && level !== 1'b1) begin
      violation(branch, $sformatf("tree output is %b", level));
      last_level[branch] = level;
      return;
    end
    if (level === 1'b1) begin
      low = now - last_fall[branch];
      if (last_level[branch] !== 1'b0 || low < HALF_NS * (1.0 - WIDTH_TOLERANCE))
        violation(branch, $sformatf("low time %0.3f ns before the rise", low));
      last_rise[branch] = now;
      rise_window[branch] = window;
      rise_window_number[branch] = window_number;
    end else begin
      if (last_level[branch] === 1'b1)
        pulse_seen(branch, last_rise[branch], now - last_rise[branch]);
      last_fall[branch] = now;
    end
    last_level[branch] = level;
  endfunction

  always @(tree_always)
    edge_seen(0, tree_always);

  always @(tree_gated)
    edge_seen(1, tree_gated);

  // STIMULUS HELPERS
  task automatic open_window(input int which);
    window = which;
    window_number = window_number + 1;
    for (int branch = 0; branch < 2; branch++) begin
      window_fast[branch] = 0;
      window_scan[branch] = 0;
    end
  endtask

  // Waits for the first time at or after earliest that lies phase/PHASES of a period past a rising edge.
  task automatic wait_phase(input real earliest, input int phase);
    real offset;
    int edge_index;
    offset = phase * PERIOD_NS / PHASES;
    edge_index = $rtoi((earliest - offset) / PERIOD_NS);
    while (edge_index * PERIOD_NS + offset < earliest)
      edge_index = edge_index + 1;
    #(edge_index * PERIOD_NS + offset - $realtime);
    change_edge = edge_index;
  endtask

  task automatic scan_pulses(input int count);
    for (int pulse = 0; pulse < count; pulse++) begin
      if (!free_scan_clock) begin
        scan_clock = 1'b1;
        #(SCAN_HIGH_NS);
        scan_clock = 1'b0;
        #(SCAN_PERIOD_NS - SCAN_HIGH_NS);
      end else begin
        #(SCAN_PERIOD_NS);
      end
      scan_issued = scan_issued + 1;
    end
  endtask

  task automatic check_shift(input int issued);
    for (int branch = 0; branch < 2; branch++)
      if (!free_scan_clock && window_scan[branch] != issued)
        violation(branch, $sformatf("%0d of %0d scan_clk pulses passed in shift", window_scan[branch], issued));
    for (int branch = 0; branch < 2; branch++)
      total_scan[branch] = total_scan[branch] + window_scan[branch];
  endtask

  task automatic check_capture();
    real spacing;
    captures = captures + 1;
    for (int branch = 0; branch < 2; branch++) begin
      total_capture[branch] = total_capture[branch] + window_fast[branch];
      if (window_fast[branch] != 2)
        violation(branch, $sformatf("%0d full pulses in capture, expected 2", window_fast[branch]));
      if (window_fast[branch] >= 2) begin
        spacing = second_capture_rise[branch] - first_capture_rise[branch];
        if (spacing < PERIOD_NS * (1.0 - WIDTH_TOLERANCE) || spacing > PERIOD_NS * (1.0 + WIDTH_TOLERANCE))
          violation(branch, $sformatf("capture pulses %0.3f ns apart, expected one period", spacing));
      end
      if (window_fast[branch] >= 1) begin
        if (first_capture_edge[branch] < START_MIN || first_capture_edge[branch] > START_MAX)
          violation(branch, $sformatf("first capture pulse on edge %0d after the scan_en fall, expected %0d to %0d",
                                      first_capture_edge[branch], START_MIN, START_MAX));
        if (first_capture_edge[branch] < start_seen_min)
          start_seen_min = first_capture_edge[branch];
        if (first_capture_edge[branch] > start_seen_max)
          start_seen_max = first_capture_edge[branch];
      end
    end
  endtask

  // shift: scan_clk held low for the guard, pulses, then held low for the guard
  task automatic run_shift();
    int issued_before;
    issued_before = scan_issued;
    #(GUARD_NS);
    scan_pulses(SHIFT_PULSES);
    #(GUARD_NS - (SCAN_PERIOD_NS - SCAN_HIGH_NS) + 0.5);
    check_shift(scan_issued - issued_before);
  endtask

  // capture: the pulse pair, then one scan_clk pulse for clk_cfg, which must not reach the fast tree
  task automatic run_capture();
    #(12.0 * SLOW_PERIOD_NS);
    scan_pulses(1);
    #(GUARD_NS + 0.5);
  endtask

  task automatic run_func_tail(input logic level);
    int start_count [2];
    for (int branch = 0; branch < 2; branch++)
      start_count[branch] = total_func[branch];
    #(20.0 * PERIOD_NS);
    if (total_func[0] - start_count[0] < 12)
      violation(0, $sformatf("only %0d pulses in 20 cycles after return to func", total_func[0] - start_count[0]));
    if (level && total_func[1] - start_count[1] < 12)
      violation(1, $sformatf("only %0d pulses in 20 cycles after return to func", total_func[1] - start_count[1]));
  endtask

  // func -> shift -> capture -> shift -> capture -> shift -> func
  task automatic run_sequence(input int phase, input int way, input logic level);
    sequences = sequences + 1;
    active = level;
    #(8.0 * PERIOD_NS);

    if (way == JOINT) begin
      wait_phase($realtime, phase);
      test_mode = 1'b1;
      scan_en = 1'b1;
      open_window(SETTLE);
      #(GUARD_NS);
      open_window(SHIFT);
      scan_pulses(SHIFT_PULSES);
    end else begin
      wait_phase($realtime, phase);
      test_mode = 1'b1;
      open_window(SETTLE);
      #(GUARD_NS);
      open_window(BLOCKED);
      wait_phase($realtime + 8.0 * PERIOD_NS, phase);
      scan_en = 1'b1;
      open_window(SHIFT);
      #(GUARD_NS);
      scan_pulses(SHIFT_PULSES);
    end
    #(GUARD_NS - (SCAN_PERIOD_NS - SCAN_HIGH_NS) + 0.5);
    check_shift(SHIFT_PULSES);

    repeat (2) begin
      wait_phase($realtime, phase);
      scan_en = 1'b0;
      open_window(CAPTURE);
      run_capture();
      check_capture();
      wait_phase($realtime, phase);
      scan_en = 1'b1;
      open_window(SHIFT);
      run_shift();
    end

    if (way == JOINT) begin
      wait_phase($realtime, phase);
      test_mode = 1'b0;
      scan_en = 1'b0;
      open_window(FUNC);
    end else begin
      wait_phase($realtime, phase);
      scan_en = 1'b0;
      open_window(CAPTURE);
      run_capture();
      check_capture();
      wait_phase($realtime, phase);
      test_mode = 1'b0;
      open_window(FUNC);
    end
    run_func_tail(level);
  endtask

  // SWEEP
  initial begin : sweep
    string dump;
    if ($value$plusargs("vcd=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(0, clock_controller_tb);
    end
    free_scan_clock = $test$plusargs("scan_clk_free_running");
    violations = 0;
    messages = 0;
    window = FUNC;
    window_number = 0;
    checking = 1'b0;
    captures = 0;
    sequences = 0;
    scan_issued = 0;
    start_seen_min = 1000;
    start_seen_max = -1;
    high_seen_min = 1.0e9;
    high_seen_max = 0.0;
    for (int branch = 0; branch < 2; branch++) begin
      total_func[branch] = 0;
      total_settle[branch] = 0;
      total_capture[branch] = 0;
      total_scan[branch] = 0;
      last_rise[branch] = 0.0;
      last_fall[branch] = 0.0;
      last_level[branch] = 1'bx;
    end
    if (!free_scan_clock)
      scan_clock = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    active = 1'b1;
    reset_n = 1'b0;

    // Reset in func with the clock running
    #(32.0 * PERIOD_NS + 1.3);
    reset_n = 1'b1;
    #(8.0 * PERIOD_NS);
    checking = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      run_sequence(phase, SEPARATE, 1'b1);
      run_sequence(phase, SEPARATE, 1'b0);
      run_sequence(phase, JOINT, 1'b1);
      run_sequence(phase, JOINT, 1'b0);
    end

    $display("SUMMARY %s period_ns=%0.3f phases=%0d sequences=%0d captures=%0d capture_pulses=%0d/%0d shift_scan_pulses=%0d/%0d func_pulses=%0d/%0d settle_pulses=%0d/%0d start_edges=%0d..%0d fast_high_ns=%0.3f..%0.3f violations=%0d",
             DOMAIN, PERIOD_NS, PHASES, sequences, captures, total_capture[0], total_capture[1], total_scan[0],
             total_scan[1], total_func[0], total_func[1], total_settle[0], total_settle[1], start_seen_min,
             start_seen_max, high_seen_min, high_seen_max, violations);
    if (violations != 0)
      $fatal(1, "FAIL clock controller %s: %0d violations", DOMAIN, violations);
    $display("PASS clock controller %s", DOMAIN);
    $finish;
  end

endmodule
