// Clock root of one domain: capture controller, scan mux and idle gate.
module drfe_clock_root #(
  parameter bit FAST_DOMAIN = 1'b1,
  parameter bit ACTIVE_SYNC = 1'b0     // activity comes from another clock
) (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,                  // always-on branch reset, for the activity synchronizer
  input  logic active,
  output logic clk_always,
  output logic clk_gated
);

  if (FAST_DOMAIN) begin : g_fast

    logic clock_enable;
    logic scan_select;
    logic test_mode_sync;
    logic clk_controlled;
    logic active_local;
    logic idle_enable;

    // CAPTURE CONTROLLER
    drfe_clock_controller u_controller (
      .clk(clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .clock_enable(clock_enable),
      .scan_select(scan_select),
      .test_mode_sync(test_mode_sync)
    );

    // The test pin of this gate stays low. Driven by scan_en it would pass pulses of the own
    // clock at a rise of scan_en, before the scan mux has moved to scan_clk.
    drfe_clock_gate u_controller_gate (
      .clk(clk),
      .enable(clock_enable),
      .test_enable(1'b0),
      .clk_gated(clk_controlled)
    );

    // SCAN MUX
    drfe_clock_mux u_scan_mux (
      .clk0(clk_controlled),
      .clk1(scan_clk),
      .select(scan_select),
      .clk_out(clk_always)
    );

    // IDLE GATE
    if (ACTIVE_SYNC) begin : g_active_sync
      // Held open during reset so that synchronous clears reach the data path.
      drfe_sync #(
        .RESET_VALUE(1'b1)
      ) u_active_sync (
        .clk(clk_always),
        .rst_n(rst_n),
        .d(active),
        .q(active_local)
      );
    end else begin : g_active_local
      assign active_local = active;
    end

    assign idle_enable = active_local | test_mode_sync;

    drfe_clock_gate u_idle_gate (
      .clk(clk_always),
      .enable(idle_enable),
      .test_enable(scan_en),
      .clk_gated(clk_gated)
    );

  end else begin : g_config

    logic clk_inverted;
    logic test_mode_sync;

    // SCAN MUX
    // The select is taken on the falling edge, so it changes while clk_cfg is low, and the tester
    // holds scan_clk low around every change of test_mode. It has no reset, as in the controller.
    assign clk_inverted = ~clk;

    drfe_sync u_test_mode_sync (
      .clk(clk_inverted),
      .rst_n(1'b1),
      .d(test_mode),
      .q(test_mode_sync)
    );

    drfe_clock_mux u_scan_mux (
      .clk0(clk),
      .clk1(scan_clk),
      .select(test_mode_sync),
      .clk_out(clk_always)
    );

    assign clk_gated = clk_always;

  end

endmodule
