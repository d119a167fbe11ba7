// Proportional and integral loop filter of the residual carrier loop.
module drfe_loop_filter (
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        dsp_restart,
  input  logic        pair_advance,
  input  logic [9:0]  phase_error,      // e, signed
  input  logic [15:0] loop_gain,        // Ki in 15:8, Kp in 7:0
  output logic [31:0] loop_frequency    // f
);

  // GAIN PRODUCTS
  logic signed [17:0] integral_step;
  logic signed [17:0] proportional_step;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      integral_step <= '0;
      proportional_step <= '0;
    end else if (dsp_restart) begin
      integral_step <= '0;
      proportional_step <= '0;
    end else if (pair_advance) begin
      integral_step <= signed'(phase_error) * signed'({1'b0, loop_gain[15:8]});
      proportional_step <= signed'(phase_error) * signed'({1'b0, loop_gain[7:0]});
    end
  end

  // INTEGRATOR
  // Bits 3:0 of w and f are always zero and are not stored.
  logic [31:4]        integral;
  logic signed [17:0] proportional_delay;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      integral <= '0;
      proportional_delay <= '0;
    end else if (dsp_restart) begin
      integral <= '0;
      proportional_delay <= '0;
    end else if (pair_advance) begin
      integral <= integral + 28'(integral_step);
      proportional_delay <= proportional_step;
    end
  end

  // LOOP FREQUENCY
  logic [31:4] frequency;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      frequency <= '0;
    end else if (dsp_restart) begin
      frequency <= '0;
    end else if (pair_advance) begin
      frequency <= integral + (28'(proportional_delay) << 8);
    end
  end

  assign loop_frequency = {frequency, 4'd0};

endmodule
