// Capture clock controller of a fast domain, on the free-running port clock.
module drfe_clock_controller (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clock_enable,    // controller gate, registered
  output logic scan_select,     // scan mux, 1 selects scan_clk
  output logic test_mode_sync
);

  logic scan_en_sync;
  logic scan_en_last;
  logic capture_start;
  logic capture_seen;
  logic second_pulse;
  logic capture_busy;
  logic shift_mode;
  logic select_next;

  // MODE SYNCHRONIZERS
  // The controller has no reset on purpose. A reset pulsed by the tester in test mode must not
  // open the gate, and every register here settles within three clock cycles from the mode pins.
  drfe_sync u_test_mode_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(test_mode),
    .q(test_mode_sync)
  );

  drfe_sync u_scan_en_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(scan_en),
    .q(scan_en_sync)
  );

  // CAPTURE PULSE PAIR
  assign capture_start = test_mode_sync & scan_en_last & ~scan_en_sync;
  assign capture_busy = capture_seen | second_pulse;

  always_ff @(posedge clk) begin
    scan_en_last <= scan_en_sync;
    capture_seen <= capture_start;
    second_pulse <= capture_seen;
  end

  // GATE AND SCAN MUX
  // The gate is open only while the select is on the own clock, and the select moves to scan_clk
  // only after a cycle in which the gate was closed. The gated input of the mux is therefore low
  // whenever the select moves, in either direction.
  assign shift_mode = test_mode_sync & scan_en_sync & ~capture_busy;
  assign select_next = shift_mode & (scan_select | ~clock_enable);

  always_ff @(posedge clk) begin
    scan_select <= select_next;
    clock_enable <= ~test_mode_sync | capture_busy;
  end

endmodule
