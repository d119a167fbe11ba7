// deliberate test bug: the scan mux select follows the mode pins at once, with the gate still open
module drfe_clock_controller (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clock_enable,
  output logic scan_select,
  output logic test_mode_sync
);

  logic scan_en_sync;
  logic scan_en_last;
  logic capture_start;
  logic capture_seen;
  logic second_pulse;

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

  assign capture_start = test_mode_sync & scan_en_last & ~scan_en_sync;

  always_ff @(posedge clk) begin
    scan_en_last <= scan_en_sync;
    capture_seen <= capture_start;
    second_pulse <= capture_seen;
    clock_enable <= (~test_mode_sync | capture_seen | second_pulse) & ~(test_mode_sync & scan_en_sync);
  end

  assign scan_select = test_mode & scan_en;

endmodule
