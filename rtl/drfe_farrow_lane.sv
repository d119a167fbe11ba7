// Cubic Farrow interpolator for one sample of each output pair.
module drfe_farrow_lane #(
  parameter int TAPS = drfe_pkg::TAPS
) (
  input  logic                 clk_dsp,
  input  logic                 dsp_rst_n,
  input  logic                 dsp_restart,
  input  logic                 pair_advance,
  input  logic [31:0]          increment,   // signed, 2^-32 sample per pair
  input  logic [TAPS-1:0][7:0] tap_i,
  input  logic [TAPS-1:0][7:0] tap_q,
  output logic [1:0]           step,        // pointer step 2 + c, 1 to 3
  output logic [7:0]           sample_i,
  output logic [7:0]           sample_q
);

  localparam int CSD_DIGITS = 12;

  // COEFFICIENT ARITHMETIC
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      if ((rest & 1) == 0) begin
        digit = 0;
      end else begin
        digit = ((rest & 3) == 1) ? 1 : -1;
        rest = rest - digit;
      end
      rest = rest >>> 1;
    end
    return digit;
  endfunction

  function automatic int branch_bound(input int branch);
    int total;
    total = 0;
    for (int t = 0; t < TAPS; t++) begin
      int value;
      value = drfe_coefficients_pkg::coefficient(TAPS, branch, t);
      total = total + 128 * ((value < 0) ? -value : value);
    end
    return total;
  endfunction

  // Branches whose coefficients mirror about the centre (C[t] = +-C[TAPS-1-t])
  // work on the sum or difference of each tap pair and need half the terms.
  function automatic int mirror(input int branch);
    bit symmetric;
    bit antisymmetric;
    symmetric = 1'b1;
    antisymmetric = 1'b1;
    for (int t = 0; t < TAPS; t++) begin
      int value;
      int opposite;
      value = drfe_coefficients_pkg::coefficient(TAPS, branch, t);
      opposite = drfe_coefficients_pkg::coefficient(TAPS, branch, TAPS - 1 - t);
      if (value != opposite) begin
        symmetric = 1'b0;
      end
      if (value != -opposite) begin
        antisymmetric = 1'b0;
      end
    end
    return antisymmetric ? -1 : (symmetric ? 1 : 0);
  endfunction

  function automatic bit paired(input int kind, input int t);
    return (kind != 0) && (t < TAPS / 2);
  endfunction

  function automatic bit single(input int kind, input int t);
    return (kind == 0) || ((kind == 1) && (TAPS % 2 == 1) && (t == TAPS / 2));
  endfunction

  // Partial sum of a term. The first takes taps 0 to ceil(TAPS/2) - 1, or for a
  // mirrored branch the first ceil(P/2) of its P tap pairs, and the second the
  // rest, the centre tap included.
  function automatic int half(input int kind, input int t);
    return (t < ((kind == 0) ? (TAPS + 1) / 2 : (TAPS / 2 + 1) / 2)) ? 0 : 1;
  endfunction

  typedef logic [TAPS*CSD_DIGITS-1:0] digit_mask_t;   // bit t * CSD_DIGITS + k

  function automatic digit_mask_t digit_mask(input int branch, input int sign);
    digit_mask_t mask;
    mask = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int k = 0; k < CSD_DIGITS; k++) begin
        if (csd_digit(drfe_coefficients_pkg::coefficient(TAPS, branch, t), k) == sign) begin
          mask = mask | (digit_mask_t'(1) << (t * CSD_DIGITS + k));
        end
      end
    end
    return mask;
  endfunction

  // Each tap enters as offset binary u = x + 128 and each tap pair as p + 256, so
  // every term is unsigned. A negative digit adds the inverted operand, and all
  // the sign corrections fold into this one constant per branch.
  function automatic int branch_offset(input int branch, input int kind);
    int total;
    total = 0;
    for (int t = 0; t < TAPS; t++) begin
      for (int k = 0; k < CSD_DIGITS; k++) begin
        int digit;
        digit = csd_digit(drfe_coefficients_pkg::coefficient(TAPS, branch, t), k);
        if (single(kind, t) && digit == 1) begin
          total = total - (128 << k);
        end
        if (single(kind, t) && digit == -1) begin
          total = total + (128 << k) - (255 << k);
        end
        if (paired(kind, t) && digit == 1) begin
          total = total - (256 << k);
        end
        if (paired(kind, t) && digit == -1) begin
          total = total + (256 << k) - (511 << k);
        end
      end
    end
    return total;
  endfunction

  function automatic int signed_width(input int bound);
    return $clog2(bound + 1) + 1;
  endfunction

  function automatic int max_branch_bound();
    int bound;
    bound = 0;
    for (int j = 0; j < 4; j++) begin
      if (branch_bound(j) > bound) begin
        bound = branch_bound(j);
      end
    end
    return bound;
  endfunction

  localparam int BRANCH_WIDTH = signed_width(max_branch_bound());
  localparam int B0_WIDTH = signed_width(branch_bound(0));
  localparam int B1_WIDTH = signed_width(branch_bound(1));
  localparam int B2_WIDTH = signed_width(branch_bound(2));
  localparam int H3_WIDTH = signed_width(branch_bound(3));
  localparam int H2_WIDTH = signed_width(branch_bound(3) + branch_bound(2));
  localparam int H1_WIDTH = signed_width(branch_bound(3) + branch_bound(2) + branch_bound(1));
  localparam int H0_WIDTH = signed_width(branch_bound(3) + branch_bound(2) + branch_bound(1) + branch_bound(0));

  // FRACTION AND POINTER STEP
  logic [31:0] fraction;
  logic [32:0] fraction_sum;

  assign fraction_sum = {1'b0, fraction} + {1'b0, increment};
  assign step = {fraction_sum[32] | ~increment[31], fraction_sum[32] ^ increment[31]};

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      fraction <= '0;
    end else if (dsp_restart) begin
      fraction <= '0;
    end else if (pair_advance) begin
      fraction <= fraction_sum[31:0];
    end
  end

  // FRACTION PIPELINE
  // The fraction moves with its pair, so a wrap between two pairs never mixes
  // their fractions. mu[3], mu[5] and mu[7] drive the I multiplies and a second
  // copy of each drives the Q ones. Both always_ff carry keep, or synthesis
  // merges the copies and the fraction nets keep their full fanout.
  logic [7:1][9:0] mu;
  logic [2:0][9:0] mu_q;   // mu[7], mu[5], mu[3] for Q

  (* keep *)
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      mu <= '0;
    end else if (pair_advance) begin
      mu <= {mu[6:1], fraction[31:22]};
    end
  end

  (* keep *)
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      mu_q <= '0;
    end else if (pair_advance) begin
      mu_q <= {mu[6], mu[4], mu[2]};
    end
  end

  // I AND Q DATA PATHS
  logic [1:0][7:0] result;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [TAPS-1:0][7:0] tap;
    logic [TAPS-1:0][7:0] offset_tap;
    logic [TAPS-1:0][7:0] inverted_tap;
    logic [2:0][9:0]      factor;

    assign factor = (c == 0) ? {mu[7], mu[5], mu[3]} : mu_q;

    // stage 1, taps
    // The taps are registered here so the branch filters get a whole cycle,
    // free of the lane 1 tap select and the wiring from the window.
    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        tap <= '0;
      end else if (pair_advance) begin
        tap <= (c == 0) ? tap_i : tap_q;
      end
    end

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign offset_tap[t] = tap[t] ^ 8'h80;
      assign inverted_tap[t] = ~offset_tap[t];
    end

    // BRANCH FILTERS
    // Stage 2 registers the two partial sums of each branch and stage 3 adds
    // them. The offset goes into the first partial only. Each partial is as wide
    // as its branch and the sums wrap at that width, so the branch value is
    // exact even where one partial alone would not fit.
    logic [3:0][BRANCH_WIDTH-1:0] branch3;   // stage 3

    for (genvar j = 0; j < 4; j++) begin : g_branch
      localparam int MIRROR = mirror(j);
      localparam int OFFSET = branch_offset(j, MIRROR);
      localparam int WIDTH = signed_width(branch_bound(j));
      localparam digit_mask_t PLUS = digit_mask(j, 1);
      localparam digit_mask_t MINUS = digit_mask(j, -1);

      logic [1:0][WIDTH-1:0] total;
      logic [1:0][WIDTH-1:0] partial;   // stage 2
      logic [WIDTH-1:0]      value;     // stage 3

      if (MIRROR != 0) begin : g_mirrored
        logic [TAPS/2-1:0][8:0] pair;
        logic [TAPS/2-1:0][8:0] inverted_pair;

        for (genvar t = 0; t < TAPS / 2; t++) begin : g_pair
          if (MIRROR > 0) begin : g_sum
            assign pair[t] = {1'b0, offset_tap[t]} + {1'b0, offset_tap[TAPS-1-t]};
          end else begin : g_difference
            assign pair[t] = {1'b0, offset_tap[t]} + {1'b0, inverted_tap[TAPS-1-t]} + 9'd1;
          end
          assign inverted_pair[t] = ~pair[t];
        end

        always_comb begin
          total = {WIDTH'(0), WIDTH'(OFFSET)};
          for (int t = 0; t < TAPS; t++) begin
            for (int k = 0; k < CSD_DIGITS; k++) begin
              if (paired(MIRROR, t) && PLUS[t * CSD_DIGITS + k]) begin
                total[half(MIRROR, t)] = total[half(MIRROR, t)] + (WIDTH'(pair[t]) << k);
              end
              if (paired(MIRROR, t) && MINUS[t * CSD_DIGITS + k]) begin
                total[half(MIRROR, t)] = total[half(MIRROR, t)] + (WIDTH'(inverted_pair[t]) << k);
              end
              if (single(MIRROR, t) && PLUS[t * CSD_DIGITS + k]) begin
                total[half(MIRROR, t)] = total[half(MIRROR, t)] + (WIDTH'(offset_tap[t]) << k);
              end
              if (single(MIRROR, t) && MINUS[t * CSD_DIGITS + k]) begin
                total[half(MIRROR, t)] = total[half(MIRROR, t)] + (WIDTH'(inverted_tap[t]) << k);
              end
            end
          end
        end
      end else begin : g_plain
        always_comb begin
          total = {WIDTH'(0), WIDTH'(OFFSET)};
          for (int t = 0; t < TAPS; t++) begin
            for (int k = 0; k < CSD_DIGITS; k++) begin
              if (PLUS[t * CSD_DIGITS + k]) begin
                total[half(MIRROR, t)] = total[half(MIRROR, t)] + (WIDTH'(offset_tap[t]) << k);
              end
              if (MINUS[t * CSD_DIGITS + k]) begin
                total[half(MIRROR, t)] = total[half(MIRROR, t)] + (WIDTH'(inverted_tap[t]) << k);
              end
            end
          end
        end
      end

      always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
          partial <= '0;
        end else if (pair_advance) begin
          partial <= total;
        end
      end

      always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
          value <= '0;
        end else if (pair_advance) begin
          value <= partial[0] + partial[1];
        end
      end

      assign branch3[j] = BRANCH_WIDTH'(signed'(value));
    end

    // HORNER STAGES
    // Each stage splits its fraction product at bit 5 in the first cycle and
    // adds the halves and the branch in the second, to meet the slow corner.
    logic signed [H3_WIDTH-1:0]   h3;
    logic signed [H3_WIDTH+4:0]   h3_high;
    logic signed [H3_WIDTH+4:0]   h3_low;
    logic signed [H2_WIDTH+9:0]   h2_total;
    logic signed [H2_WIDTH-1:0]   h2;
    logic signed [H2_WIDTH+4:0]   h2_high;
    logic signed [H2_WIDTH+4:0]   h2_low;
    logic signed [H1_WIDTH+9:0]   h1_total;
    logic signed [H1_WIDTH-1:0]   h1;
    logic signed [H1_WIDTH+4:0]   h1_high;
    logic signed [H1_WIDTH+4:0]   h1_low;
    logic signed [H0_WIDTH+10:0]  y_total;
    logic signed [H0_WIDTH-8:0]   y_wide;
    logic [B2_WIDTH-1:0]          b2_4;
    logic [B1_WIDTH-1:0]          b1_4;
    logic [B1_WIDTH-1:0]          b1_5;
    logic [B1_WIDTH-1:0]          b1_6;
    logic [B0_WIDTH-1:0]          b0_4;
    logic [B0_WIDTH-1:0]          b0_5;
    logic [B0_WIDTH-1:0]          b0_6;
    logic [B0_WIDTH-1:0]          b0_7;
    logic [B0_WIDTH-1:0]          b0_8;

    assign h3 = H3_WIDTH'(signed'(branch3[3]));

    // stage 4, fraction product of H3
    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        h3_high <= '0;
        h3_low <= '0;
        b2_4 <= '0;
        b1_4 <= '0;
        b0_4 <= '0;
      end else if (pair_advance) begin
        h3_high <= h3 * signed'({1'b0, factor[0][9:5]});
        h3_low <= h3 * signed'({1'b0, factor[0][4:0]});
        b2_4 <= branch3[2][B2_WIDTH-1:0];
        b1_4 <= branch3[1][B1_WIDTH-1:0];
        b0_4 <= branch3[0][B0_WIDTH-1:0];
      end
    end

    // stage 5, H2
    assign h2_total = ((H2_WIDTH + 10)'(h3_high) <<< 5) + (H2_WIDTH + 10)'(h3_low)
                    + ((H2_WIDTH + 10)'(signed'(b2_4)) <<< 10);

    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        h2 <= '0;
        b1_5 <= '0;
        b0_5 <= '0;
      end else if (pair_advance) begin
        h2 <= h2_total[H2_WIDTH+9:10];
        b1_5 <= b1_4;
        b0_5 <= b0_4;
      end
    end

    // stage 6, fraction product of H2
    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        h2_high <= '0;
        h2_low <= '0;
        b1_6 <= '0;
        b0_6 <= '0;
      end else if (pair_advance) begin
        h2_high <= h2 * signed'({1'b0, factor[1][9:5]});
        h2_low <= h2 * signed'({1'b0, factor[1][4:0]});
        b1_6 <= b1_5;
        b0_6 <= b0_5;
      end
    end

    // stage 7, H1
    assign h1_total = ((H1_WIDTH + 10)'(h2_high) <<< 5) + (H1_WIDTH + 10)'(h2_low)
                    + ((H1_WIDTH + 10)'(signed'(b1_6)) <<< 10);

    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        h1 <= '0;
        b0_7 <= '0;
      end else if (pair_advance) begin
        h1 <= h1_total[H1_WIDTH+9:10];
        b0_7 <= b0_6;
      end
    end

    // stage 8, fraction product of H1
    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        h1_high <= '0;
        h1_low <= '0;
        b0_8 <= '0;
      end else if (pair_advance) begin
        h1_high <= h1 * signed'({1'b0, factor[2][9:5]});
        h1_low <= h1 * signed'({1'b0, factor[2][4:0]});
        b0_8 <= b0_7;
      end
    end

    // stage 9, H0 rounded and saturated
    // sat8((H0 + 128) >>> 8) equals sat8 of (H1 * mu + B0 * 2^10 + 2^17) >>> 18,
    // so H0 is never formed on its own.
    assign y_total = ((H0_WIDTH + 11)'(h1_high) <<< 5) + (H0_WIDTH + 11)'(h1_low)
                   + ((H0_WIDTH + 11)'(signed'(b0_8)) <<< 10) + (H0_WIDTH + 11)'(1 << 17);
    assign y_wide = y_total[H0_WIDTH+10:18];

    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        result[c] <= '0;
      end else if (pair_advance) begin
        if (y_wide > (H0_WIDTH - 7)'(127)) begin
          result[c] <= 8'h7f;
        end else if (y_wide < -(H0_WIDTH - 7)'(128)) begin
          result[c] <= 8'h80;
        end else begin
          result[c] <= y_wide[7:0];
        end
      end
    end
  end

  assign sample_i = result[0];
  assign sample_q = result[1];

endmodule
