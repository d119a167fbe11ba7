// Recent stream samples and the tap selection for both Farrow lanes.
module drfe_sample_window #(
  parameter int TAPS = drfe_pkg::TAPS
) (
  input  logic                  clk_dsp,
  input  logic                  dsp_rst_n,
  input  logic                  dsp_restart,

  // STREAM WORDS
  input  logic                  word_valid,
  input  logic [31:0]           word_data,
  output logic                  word_ready,

  // PAIR CONTROL
  input  logic                  engine_ready,
  input  logic [1:0]            step0,       // lane 0 pointer step, 1 to 3
  input  logic [1:0]            step1,       // lane 1 pointer step, 1 to 3
  output logic                  pair_advance,

  // TAPS
  output logic [TAPS-1:0][7:0]  lane0_i,
  output logic [TAPS-1:0][7:0]  lane0_q,
  output logic [TAPS-1:0][7:0]  lane1_i,
  output logic [TAPS-1:0][7:0]  lane1_q
);

  // Lane 1 reads up to two samples past lane 0. Four more places keep word_ready
  // high at full rate, where each pointer step of 1 leaves one sample more behind.
  localparam int DEPTH = TAPS + 6;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][15:0]   sample;      // {Q, I}, oldest at 0
  logic [COUNT_WIDTH-1:0]   count;
  logic [1:0]               offset;      // lane 1 pointer minus lane 0 pointer
  logic                     enough;      // both lanes have their taps
  logic [3:0]               enough_next; // per lane 1 step, 0 without a pair
  logic                     accept;
  logic [1:0]               shift;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [DEPTH+2:0][15:0]   merged;      // samples with the new word appended
  logic [DEPTH-1:0][15:0]   sample_next;

  // ADVANCE
  // Both lanes have their taps when count - offset >= TAPS. That difference
  // moves by two per word and by the lane 1 step per pair, so the test for the
  // next cycle is made now for each lane 1 step. pair_advance then needs only
  // one gate after the registers on its way to every stage of the pipeline.
  assign accept = word_valid & word_ready;
  assign pair_advance = engine_ready & enough;
  assign shift = pair_advance ? step0 : 2'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      enough_next[s] = (COUNT_WIDTH + 1)'(count) + (accept ? (COUNT_WIDTH + 1)'(2) : (COUNT_WIDTH + 1)'(0))
                     >= (COUNT_WIDTH + 1)'(TAPS) + (COUNT_WIDTH + 1)'(offset) + (COUNT_WIDTH + 1)'(s);
    end
  end

  assign count_next = count - COUNT_WIDTH'(shift) + (accept ? COUNT_WIDTH'(2) : COUNT_WIDTH'(0));

  // FILL AND SHIFT
  // The word is appended before the shift, so the lane 0 step, which settles
  // late in the cycle, drives only the final shift selects.
  always_comb begin
    merged = '0;
    for (int i = 0; i < DEPTH; i++) begin
      merged[i] = sample[i];
      if (accept && count == COUNT_WIDTH'(i)) begin
        merged[i] = word_data[15:0];
      end
      if (accept && count == COUNT_WIDTH'(i - 1)) begin
        merged[i] = word_data[31:16];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      sample_next[i] = merged[i + 32'(shift)];
    end
  end

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      sample <= '0;
    end else if (accept || pair_advance) begin
      sample <= sample_next;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      count <= '0;
      offset <= 2'd1;
      enough <= 1'b0;
      word_ready <= 1'b0;
    end else if (dsp_restart) begin
      count <= '0;
      offset <= 2'd1;
      enough <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      count <= count_next;
      enough <= enough_next[pair_advance ? step1 : 2'd0];
      word_ready <= (count_next <= COUNT_WIDTH'(DEPTH - 2));
      if (pair_advance) begin
        offset <= offset + step1 - step0;
      end
    end
  end

  // LANE TAPS
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [15:0] lane1_sample;

    assign lane1_sample = sample[t + 32'(offset)];
    assign lane0_i[t] = sample[t][7:0];
    assign lane0_q[t] = sample[t][15:8];
    assign lane1_i[t] = lane1_sample[7:0];
    assign lane1_q[t] = lane1_sample[15:8];
  end

endmodule
