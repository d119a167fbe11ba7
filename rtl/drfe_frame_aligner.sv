// VDIF frame sync, frame index and payload write on clk_adc.
module drfe_frame_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [31:0] adc_data,
  input  logic        adc_valid,
  input  logic        frame_space,    // queue entry and 1,016 words free
  output logic        payload_write,
  output logic [31:0] payload_data,
  output logic        header_push,
  output logic [47:0] header_index,
  output logic [16:0] header_frame,
  output logic        header_loss,
  output logic        tracking
);

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    CONFIRM = 2'd1,
    TRACK   = 2'd2,
    PAD     = 2'd3
  } align_state_t;

  localparam int INDEX_WIDTH = 47;
  localparam int LOW_WIDTH = 24;
  localparam int HIGH_WIDTH = INDEX_WIDTH - LOW_WIDTH;

  // INPUT REGISTER
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (restart) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (adc_valid) begin
      word <= adc_data;
    end
  end

  // LEGACY BIT OF THE LAST TWO WORDS
  // Cleared to set, so the first two words after a restart never pass as word 2.
  logic previous_legacy;
  logic earlier_legacy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_legacy <= 1'b1;
      earlier_legacy <= 1'b1;
    end else if (restart) begin
      previous_legacy <= 1'b1;
      earlier_legacy <= 1'b1;
    end else if (word_valid) begin
      previous_legacy <= word[30];
      earlier_legacy <= previous_legacy;
    end
  end

  // HEADER TEST AND GAP TIMER
  logic       word_two_ok;
  logic [5:0] gap_count;
  logic       gap_timeout;

  assign word_two_ok = (word[31:29] == 3'd0) && (word[23:0] == 24'd512) && !earlier_legacy;
  assign gap_timeout = !word_valid && (gap_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (restart || word_valid) begin
      gap_count <= '0;
    end else begin
      gap_count <= gap_count + 6'd1;
    end
  end

  // FRAME STATE
  align_state_t state;
  logic [9:0]   position;         // index of the next word within the frame
  logic         pushed;
  logic         loss;
  logic         in_header;
  logic         header_gap;
  logic         payload_gap;
  logic         last_position;
  logic         push_now;
  logic         drop_now;
  logic         write_now;

  assign in_header = (position[9:3] == 7'd0);

  // A gap before word 0 is a missing frame and leaves the aligner in track.
  assign header_gap = gap_timeout && in_header && (position != 10'd0);
  assign payload_gap = gap_timeout && !in_header;
  assign last_position = (position == 10'd1023);
  assign push_now = (state == TRACK) && word_valid && (position == 10'd7) && frame_space;
  assign drop_now = (state == TRACK) && word_valid && (position == 10'd7) && !frame_space;
  assign write_now = ((state == TRACK) && word_valid && !in_header && pushed) || (state == PAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      position <= '0;
    end else if (restart) begin
      state <= HUNT;
      position <= '0;
    end else begin
      case (state)
        HUNT: begin
          if (word_valid && word_two_ok) begin
            state <= CONFIRM;
            position <= 10'd3;
          end
        end
        CONFIRM: begin
          if (gap_timeout) begin
            state <= HUNT;
          end else if (word_valid) begin
            position <= position + 10'd1;
            if (position == 10'd2) begin
              state <= word_two_ok ? TRACK : HUNT;
            end
          end
        end
        TRACK: begin
          if (header_gap) begin
            state <= HUNT;
          end else if (payload_gap) begin
            state <= pushed ? PAD : HUNT;
          end else if (word_valid) begin
            position <= position + 10'd1;
            if ((position == 10'd2) && !word_two_ok) begin
              state <= HUNT;
            end
          end
        end
        PAD: begin
          position <= position + 10'd1;
          if (last_position) begin
            state <= HUNT;
          end
        end
        default: begin
          state <= HUNT;
        end
      endcase
    end
  end

  // PUSH AND LOSS FLAGS
  logic track_lost;

  assign track_lost = (state == TRACK) && (header_gap || payload_gap || (word_valid && (position == 10'd2) && !word_two_ok));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      loss <= 1'b0;
    end else if (restart) begin
      pushed <= 1'b0;
      loss <= 1'b0;
    end else begin
      if (push_now) begin
        pushed <= 1'b1;
      end else if (drop_now || track_lost) begin
        pushed <= 1'b0;
      end
      if (push_now) begin
        loss <= 1'b0;
      end else if (drop_now || track_lost) begin
        loss <= 1'b1;
      end
    end
  end

  // HEADER FIELDS
  logic [29:0] seconds;
  logic [23:0] frame_number;
  logic        field_position;

  assign field_position = word_valid && ((state == CONFIRM) || (state == TRACK));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= '0;
    end else if (field_position && (position == 10'd0)) begin
      seconds <= word[29:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (field_position && (position == 10'd1)) begin
      frame_number <= word[23:0];
    end
  end

  // FRAME INDEX
  // The index pipeline runs every cycle on the held fields. It settles three
  // cycles after word 1 is taken, and word 7 comes at least six cycles later.
  logic [INDEX_WIDTH-1:0] term_16;
  logic [INDEX_WIDTH-1:0] term_15;
  logic [INDEX_WIDTH-1:0] term_14;
  logic [INDEX_WIDTH-1:0] term_11;
  logic [INDEX_WIDTH-1:0] term_8;
  logic [INDEX_WIDTH-1:0] term_7;
  logic [INDEX_WIDTH-1:0] term_6;
  logic [INDEX_WIDTH-1:0] term_2;
  logic [INDEX_WIDTH-1:0] term_frame;

  assign term_16 = INDEX_WIDTH'(seconds) << 16;
  assign term_15 = INDEX_WIDTH'(seconds) << 15;
  assign term_14 = INDEX_WIDTH'(seconds) << 14;
  assign term_11 = INDEX_WIDTH'(seconds) << 11;
  assign term_8 = INDEX_WIDTH'(seconds) << 8;
  assign term_7 = INDEX_WIDTH'(seconds) << 7;
  assign term_6 = INDEX_WIDTH'(seconds) << 6;
  assign term_2 = INDEX_WIDTH'(seconds) << 2;
  assign term_frame = INDEX_WIDTH'(frame_number);

  // carry-save tree, 117188 = 2^16 + 2^15 + 2^14 + 2^11 + 2^8 + 2^7 + 2^6 + 2^2
  logic [INDEX_WIDTH-1:0] sum_a;
  logic [INDEX_WIDTH-1:0] carry_a;
  logic [INDEX_WIDTH-1:0] sum_b;
  logic [INDEX_WIDTH-1:0] carry_b;
  logic [INDEX_WIDTH-1:0] sum_c;
  logic [INDEX_WIDTH-1:0] carry_c;
  logic [INDEX_WIDTH-1:0] sum_d;
  logic [INDEX_WIDTH-1:0] carry_d;
  logic [INDEX_WIDTH-1:0] sum_e;
  logic [INDEX_WIDTH-1:0] carry_e;
  logic [INDEX_WIDTH-1:0] sum_g;
  logic [INDEX_WIDTH-1:0] carry_g;
  logic [INDEX_WIDTH-1:0] sum_h;
  logic [INDEX_WIDTH-1:0] carry_h;

  assign sum_a = term_16 ^ term_15 ^ term_14;
  assign carry_a = ((term_16 & term_15) | (term_16 & term_14) | (term_15 & term_14)) << 1;
  assign sum_b = term_11 ^ term_8 ^ term_7;
  assign carry_b = ((term_11 & term_8) | (term_11 & term_7) | (term_8 & term_7)) << 1;
  assign sum_c = term_6 ^ term_2 ^ term_frame;
  assign carry_c = ((term_6 & term_2) | (term_6 & term_frame) | (term_2 & term_frame)) << 1;

  assign sum_d = sum_a ^ carry_a ^ sum_b;
  assign carry_d = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  assign sum_e = carry_b ^ sum_c ^ carry_c;
  assign carry_e = ((carry_b & sum_c) | (carry_b & carry_c) | (sum_c & carry_c)) << 1;

  assign sum_g = sum_d ^ carry_d ^ sum_e;
  assign carry_g = ((sum_d & carry_d) | (sum_d & sum_e) | (carry_d & sum_e)) << 1;

  assign sum_h = sum_g ^ carry_g ^ carry_e;
  assign carry_h = ((sum_g & carry_g) | (sum_g & carry_e) | (carry_g & carry_e)) << 1;

  logic [INDEX_WIDTH-1:0] partial_sum;
  logic [INDEX_WIDTH-1:0] partial_carry;
  logic [LOW_WIDTH-1:0]   low_sum;
  logic                   low_carry;
  logic [HIGH_WIDTH-1:0]  high_sum;
  logic [HIGH_WIDTH-1:0]  high_carry;
  logic [INDEX_WIDTH-1:0] index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      low_sum <= '0;
      low_carry <= 1'b0;
      high_sum <= '0;
      high_carry <= '0;
      index <= '0;
    end else begin
      partial_sum <= sum_h;
      partial_carry <= carry_h;
      {low_carry, low_sum} <= partial_sum[LOW_WIDTH-1:0] + partial_carry[LOW_WIDTH-1:0];
      high_sum <= partial_sum[INDEX_WIDTH-1:LOW_WIDTH];
      high_carry <= partial_carry[INDEX_WIDTH-1:LOW_WIDTH];
      index <= {high_sum + high_carry + HIGH_WIDTH'(low_carry), low_sum};
    end
  end

  // OUTPUTS TO THE FRAME BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_write <= 1'b0;
      header_push <= 1'b0;
      tracking <= 1'b0;
    end else if (restart) begin
      payload_write <= 1'b0;
      header_push <= 1'b0;
      tracking <= 1'b0;
    end else begin
      payload_write <= write_now;
      header_push <= push_now;
      tracking <= (state == TRACK);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_data <= '0;
    end else if (write_now) begin
      payload_data <= (state == PAD) ? 32'd0 : word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_loss <= 1'b0;
    end else if (push_now) begin
      header_loss <= loss;
    end
  end

  assign header_index = {1'b0, index};
  assign header_frame = frame_number[16:0];

endmodule
