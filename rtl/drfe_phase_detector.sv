// Decision-directed phase error of each rotated pair.
module drfe_phase_detector (
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        dsp_restart,
  input  logic        pair_advance,
  input  logic [31:0] rotated,          // out_data
  input  logic        rotated_valid,
  output logic [9:0]  phase_error       // e, signed
);

  // SIGNED TERMS
  // Pipeline slots ahead of the first pair of a run give no error, so they leave
  // the loop at rest.
  logic signed [8:0] term0;
  logic signed [8:0] term1;
  logic signed [8:0] term0_next;
  logic signed [8:0] term1_next;

  assign term0_next = rotated[7] ? -9'(signed'(rotated[15:8])) : 9'(signed'(rotated[15:8]));
  assign term1_next = rotated[23] ? -9'(signed'(rotated[31:24])) : 9'(signed'(rotated[31:24]));

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      term0 <= '0;
      term1 <= '0;
    end else if (dsp_restart) begin
      term0 <= '0;
      term1 <= '0;
    end else if (pair_advance) begin
      term0 <= rotated_valid ? term0_next : 9'sd0;
      term1 <= rotated_valid ? term1_next : 9'sd0;
    end
  end

  // ERROR
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      phase_error <= '0;
    end else if (dsp_restart) begin
      phase_error <= '0;
    end else if (pair_advance) begin
      phase_error <= 10'(term0) + 10'(term1);
    end
  end

endmodule
