// Residual carrier NCO and the rotation phases of each pair.
module drfe_nco #(
  parameter int PHASE_DELAY = 7     // lane latency less the phasor index and lookup stages
) (
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        dsp_restart,
  input  logic        pair_advance,
  input  logic [31:0] phase_even,       // predicted phases of the advancing pair
  input  logic [31:0] phase_odd,
  input  logic [31:0] loop_frequency,   // f from the loop filter
  output logic [9:0]  phasor_index_even,
  output logic [9:0]  phasor_index_odd
);

  // PREDICTED PHASE PIPELINE
  logic [PHASE_DELAY-1:0][31:0] even_delay;
  logic [PHASE_DELAY-1:0][31:0] odd_delay;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      even_delay <= '0;
      odd_delay <= '0;
    end else if (pair_advance) begin
      even_delay[0] <= phase_even;
      odd_delay[0] <= phase_odd;
      for (int s = 1; s < PHASE_DELAY; s++) begin
        even_delay[s] <= even_delay[s - 1];
        odd_delay[s] <= odd_delay[s - 1];
      end
    end
  end

  // LOOP FREQUENCY AND NCO PHASE
  // The loop runs through eleven registers: frequency here, the phasor index,
  // the phasor, three rotator stages, two detector stages and three filter
  // stages. So the odd sample of pair m is rotated with v(m) = f(m - 11).
  // Bits 3:0 of f and bits 4:0 of n are always zero and are not stored.
  logic [31:4] frequency;    // v of the pair in the last delay stage
  logic [31:5] nco_phase;    // n of that pair

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      frequency <= '0;
      nco_phase <= '0;
    end else if (dsp_restart) begin
      frequency <= '0;
      nco_phase <= '0;
    end else if (pair_advance) begin
      frequency <= loop_frequency[31:4];
      nco_phase <= nco_phase + frequency[30:4];
    end
  end

  // ROTATION PHASES
  logic [31:0] theta_even;
  logic [31:0] theta_odd;

  assign theta_even = even_delay[PHASE_DELAY-1] + {nco_phase, 5'd0};
  assign theta_odd = odd_delay[PHASE_DELAY-1] + {nco_phase, 5'd0} + {frequency, 4'd0};

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      phasor_index_even <= '0;
      phasor_index_odd <= '0;
    end else if (pair_advance) begin
      phasor_index_even <= theta_even[31:22];
      phasor_index_odd <= theta_odd[31:22];
    end
  end

endmodule
