// Frame reader and time-tag reconciler on clk_dsp.
module drfe_timetag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        pass_start,
  input  logic [31:0] station_time,
  // header queue
  input  logic        header_valid,
  input  logic [47:0] head_index,
  input  logic [16:0] head_frame,
  input  logic [10:0] head_address,
  input  logic        head_loss,
  input  logic [11:0] head_wait,
  output logic        header_pop,
  // frame buffer read port
  input  logic        word_available,
  input  logic        payload_complete,
  input  logic [10:0] read_pointer,
  output logic        read_enable,
  output logic        skip_enable,
  input  logic [31:0] read_data,
  // sample stream
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  // event log and counters
  output logic        log_write,
  output logic [7:0]  log_address,
  output logic [63:0] log_data,
  output logic        fill_event,
  output logic        late_event,
  output logic        corrupt_event,
  output logic        loss_event,
  output logic [16:0] handover_frame
);

  localparam int INDEX_WIDTH = 48;
  localparam int LOW_WIDTH = 24;
  localparam int HIGH_WIDTH = INDEX_WIDTH - LOW_WIDTH;
  localparam int TIMER_WIDTH = 14;
  localparam logic [10:0] PAYLOAD_WORDS = 11'd1016;
  localparam logic [16:0] LAST_FRAME = 17'd117187;
  localparam logic [TIMER_WIDTH-1:0] FIRST_FILL_WAIT = TIMER_WIDTH'(1040 - 6);
  localparam logic [TIMER_WIDTH-1:0] FRAME_TIME = TIMER_WIDTH'(1024);
  localparam logic [TIMER_WIDTH-1:0] TIMER_FLOOR = {1'b1, {(TIMER_WIDTH - 1){1'b0}}};

  // RECONCILER STATE
  logic [INDEX_WIDTH-1:0] expected;
  logic                   expected_set;
  logic [16:0]            expected_frame;
  logic [INDEX_WIDTH-1:0] jump;
  logic                   jump_set;
  logic                   spare_fill;        // fill or zeros at index 117,187 still standing
  logic                   fill_many;         // 4,608 fills or more since the last header
  logic                   outcome_deliver;   // first header, rule 1 or 2
  logic                   outcome_rebase;    // rule 2
  logic                   outcome_late;      // rule 3
  logic                   outcome_corrupt;   // rule 4

  // READER STATE
  logic [10:0] unit_count;            // words still to word_request
  logic        unit_active;
  logic        unit_zero;
  logic        skip_pending;
  logic        stage_one;
  logic        stage_two;
  logic        stage_three;
  logic        apply;
  logic        busy;
  logic        unit_free;
  logic        fill_due;
  logic        take_header;
  logic        take_fill;
  logic        take;

  assign busy = stage_one || stage_two || stage_three || apply;
  assign unit_free = !busy && !unit_active;

  // A fill needs no buffer words, so it may run while a skipped payload is
  // still arriving; the next header waits for the skip.
  assign take_header = unit_free && !skip_pending && header_valid;
  assign take_fill = unit_free && !header_valid && expected_set && fill_due;
  assign take = take_header || take_fill;
  assign header_pop = take_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
      stage_three <= 1'b0;
      apply <= 1'b0;
    end else if (restart) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
      stage_three <= 1'b0;
      apply <= 1'b0;
    end else begin
      stage_one <= take;
      stage_two <= stage_one;
      stage_three <= stage_two;
      apply <= stage_three;
    end
  end

  // FILL TIMER
  // remaining = 1024 n + 16 + (7 n >> 6) - T - 1, kept as a difference so that a
  // dropout of any length needs no wide counter. T counts from the take of any
  // header, and the timer is loaded at the apply, five cycles later.
  logic                   taken_fill;
  logic [TIMER_WIDTH-1:0] remaining;
  logic [5:0]             fill_phase;  // 7 n mod 64
  logic [12:0]            fill_count;
  logic [8:0]             fill_slack;  // 7 n >> 6
  logic                   fill_carry;
  logic                   timer_start;
  logic [11:0]            last_wait;   // queue wait of the last header taken
  logic [15:0]            early_margin;
  logic                   early_now;

  assign fill_due = remaining[TIMER_WIDTH-1];
  assign fill_carry = fill_phase > 6'd56;
  assign fill_many = fill_count[12] && fill_count[9];
  assign timer_start = apply && !taken_fill;
  // After a fill, a header is early when it reached the queue less than 1024 n - 4 - (7 n >> 6)
  // cycles after the last header did, T - head_wait + last_wait at its take. That is when
  // remaining + head_wait - last_wait >= 20 + 2 (7 n >> 6), with remaining taken as signed.
  assign early_margin = {{(16 - TIMER_WIDTH){remaining[TIMER_WIDTH-1]}}, remaining}
                        + 16'(head_wait) - 16'(last_wait) - 16'd20 - 16'({fill_slack, 1'b0});
  assign early_now = (fill_count != '0) && !early_margin[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      fill_phase <= '0;
      fill_count <= '0;
      fill_slack <= '0;
    end else if (restart) begin
      remaining <= '0;
      fill_phase <= '0;
      fill_count <= '0;
      fill_slack <= '0;
    end else if (timer_start) begin
      remaining <= FIRST_FILL_WAIT;
      fill_phase <= 6'd7;
      fill_count <= '0;
      fill_slack <= '0;
    end else if (take_fill) begin
      remaining <= remaining + FRAME_TIME - TIMER_WIDTH'(1) + TIMER_WIDTH'(fill_carry);
      fill_phase <= fill_phase + 6'd7;
      fill_count <= fill_count + 13'(!fill_many);
      fill_slack <= fill_slack + 9'(fill_carry && !fill_many);
    end else if (remaining != TIMER_FLOOR) begin
      remaining <= remaining - TIMER_WIDTH'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_wait <= '0;
    end else if (restart) begin
      last_wait <= '0;
    end else if (take_header) begin
      last_wait <= head_wait;
    end
  end

  // TAKEN HEADER OR FILL
  logic [INDEX_WIDTH-1:0] taken_index;
  logic [16:0]            taken_frame;
  logic [10:0]            taken_address;
  logic                   taken_loss;
  logic                   taken_early;
  logic [31:0]            taken_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_fill <= 1'b0;
      taken_index <= '0;
      taken_frame <= '0;
      taken_address <= '0;
      taken_loss <= 1'b0;
      taken_early <= 1'b0;
      taken_time <= '0;
    end else if (take) begin
      taken_fill <= take_fill;
      taken_index <= head_index;
      taken_frame <= take_fill ? expected_frame : head_frame;
      taken_address <= take_fill ? read_pointer : head_address;
      taken_loss <= take_header && head_loss;
      taken_early <= take_header && early_now;
      taken_time <= station_time;
    end
  end

  // INDEX DIFFERENCES, LOW HALF
  logic [LOW_WIDTH:0] expected_low;
  logic [LOW_WIDTH:0] jump_low;
  logic               expected_borrow;
  logic               jump_borrow;
  logic               low_zero;
  logic               low_one;
  logic               low_late;
  logic               jump_low_one;
  logic               jump_low_two;

  assign expected_low = {1'b0, taken_index[LOW_WIDTH-1:0]} - {1'b0, expected[LOW_WIDTH-1:0]};
  assign jump_low = {1'b0, taken_index[LOW_WIDTH-1:0]} - {1'b0, jump[LOW_WIDTH-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_borrow <= 1'b0;
      jump_borrow <= 1'b0;
      low_zero <= 1'b0;
      low_one <= 1'b0;
      low_late <= 1'b0;
      jump_low_one <= 1'b0;
      jump_low_two <= 1'b0;
    end else if (stage_one) begin
      expected_borrow <= expected_low[LOW_WIDTH];
      jump_borrow <= jump_low[LOW_WIDTH];
      low_zero <= (expected_low[LOW_WIDTH-1:0] == '0);
      low_one <= (expected_low[LOW_WIDTH-1:0] == LOW_WIDTH'(1));
      low_late <= (&expected_low[LOW_WIDTH-1:2]);
      jump_low_one <= (jump_low[LOW_WIDTH-1:0] == LOW_WIDTH'(1));
      jump_low_two <= (jump_low[LOW_WIDTH-1:0] == LOW_WIDTH'(2));
    end
  end

  // INDEX DIFFERENCES, HIGH HALF
  logic [HIGH_WIDTH-1:0] expected_high;
  logic [HIGH_WIDTH-1:0] jump_high;
  logic                  high_zero;
  logic                  high_ones;
  logic                  jump_high_zero;

  assign expected_high = taken_index[INDEX_WIDTH-1:LOW_WIDTH] - expected[INDEX_WIDTH-1:LOW_WIDTH] - HIGH_WIDTH'(expected_borrow);
  assign jump_high = taken_index[INDEX_WIDTH-1:LOW_WIDTH] - jump[INDEX_WIDTH-1:LOW_WIDTH] - HIGH_WIDTH'(jump_borrow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_zero <= 1'b0;
      high_ones <= 1'b0;
      jump_high_zero <= 1'b0;
    end else if (stage_two) begin
      high_zero <= (expected_high == '0);
      high_ones <= (&expected_high);
      jump_high_zero <= (jump_high == '0);
    end
  end

  // RULES
  logic frame_small;
  logic step_zero;
  logic step_one;
  logic step_late;
  logic jump_one;
  logic jump_two;
  logic rule_first;
  logic rule_next;
  logic rule_jump;
  logic rule_late;
  logic spare_standing;
  logic spare_late;

  assign frame_small = (taken_frame[16:1] == '0);
  assign step_zero = low_zero && high_zero;
  assign step_one = low_one && high_zero;
  assign step_late = low_late && high_ones;
  assign jump_one = jump_low_one && jump_high_zero;
  assign jump_two = jump_low_two && jump_high_zero;
  assign rule_first = !expected_set;
  // A spare fill may leave E one behind the stream, as in a second of 117,187 frames, so rule 1 takes
  // d = 1, and a header with d = 0 that comes early after a fill is the frame whose time that fill took.
  // After 4,608 fills a lagging fill timer can leave E one behind as well, so that header falls to rule 4
  // and ends the spare fill, and the header after it is re-based as after any other lost frame.
  assign spare_standing = spare_fill && !fill_many;
  assign spare_late = spare_standing && taken_early && step_zero;
  assign rule_next = (step_zero && !spare_late) || (step_one && (frame_small || spare_standing));
  assign rule_jump = jump_set && (jump_one || (jump_two && frame_small));
  assign rule_late = step_late || spare_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_deliver <= 1'b0;
      outcome_rebase <= 1'b0;
      outcome_late <= 1'b0;
      outcome_corrupt <= 1'b0;
    end else if (stage_three) begin
      outcome_deliver <= !taken_fill && (rule_first || rule_next || rule_jump);
      outcome_rebase <= !taken_fill && !rule_first && !rule_next && rule_jump;
      outcome_late <= !taken_fill && !rule_first && !rule_next && !rule_jump && rule_late;
      outcome_corrupt <= !taken_fill && !rule_first && !rule_next && !rule_jump && !rule_late;
    end
  end

  // APPLY
  // E + 1 is formed over two cycles: the low half at the apply and the carry into
  // the high half one cycle later, before the next decision reads E.
  logic                 advance;
  logic [LOW_WIDTH-1:0] advance_base;
  logic [LOW_WIDTH:0]   advance_low;
  logic                 advance_carry;
  logic [16:0]          frame_base;
  logic [16:0]          frame_next;

  assign advance = outcome_deliver || outcome_corrupt || taken_fill;
  assign advance_base = outcome_deliver ? taken_index[LOW_WIDTH-1:0] : expected[LOW_WIDTH-1:0];
  assign advance_low = {1'b0, advance_base} + (LOW_WIDTH + 1)'(1);
  assign frame_base = outcome_corrupt ? expected_frame : taken_frame;
  assign frame_next = (frame_base == LAST_FRAME) ? 17'd0 : frame_base + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      advance_carry <= 1'b0;
      expected_set <= 1'b0;
      expected_frame <= '0;
      jump <= '0;
      jump_set <= 1'b0;
      spare_fill <= 1'b0;
      handover_frame <= '0;
    end else if (restart) begin
      expected <= '0;
      advance_carry <= 1'b0;
      expected_set <= 1'b0;
      expected_frame <= '0;
      jump <= '0;
      jump_set <= 1'b0;
      spare_fill <= 1'b0;
      handover_frame <= '0;
    end else begin
      advance_carry <= apply && advance && advance_low[LOW_WIDTH];
      if (apply && advance) begin
        expected[LOW_WIDTH-1:0] <= advance_low[LOW_WIDTH-1:0];
        expected_frame <= frame_next;
        handover_frame <= frame_base;
      end
      if (apply && outcome_deliver) begin
        expected[INDEX_WIDTH-1:LOW_WIDTH] <= taken_index[INDEX_WIDTH-1:LOW_WIDTH];
        expected_set <= 1'b1;
      end else if (advance_carry) begin
        expected[INDEX_WIDTH-1:LOW_WIDTH] <= expected[INDEX_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(1);
      end
      if (apply && outcome_corrupt) begin
        jump <= taken_index;
        jump_set <= 1'b1;
      end else if (apply && advance) begin
        jump_set <= 1'b0;
      end
      if (apply && (outcome_deliver || (!taken_fill && fill_many))) begin
        spare_fill <= 1'b0;
      end else if (apply && (taken_fill || outcome_corrupt) && (frame_base == LAST_FRAME)) begin
        spare_fill <= 1'b1;
      end
    end
  end

  // EVENT LOG ENTRY
  logic flag_late;
  logic flag_corrupt;
  logic flag_loss;

  assign flag_late = outcome_rebase || outcome_late;
  assign flag_corrupt = outcome_rebase || outcome_corrupt;
  assign flag_loss = !taken_fill && taken_loss;

  assign log_write = apply;
  assign log_data = {flag_loss, flag_corrupt, flag_late, taken_fill, taken_address, taken_time, taken_frame};
  assign fill_event = apply && taken_fill;
  assign late_event = apply && flag_late;
  assign corrupt_event = apply && flag_corrupt;
  assign loss_event = apply && flag_loss;

  // The log address clears only at a pass start, so entries keep their place across data-path restarts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_address <= '0;
    end else if (pass_start) begin
      log_address <= '0;
    end else if (apply) begin
      log_address <= log_address + 8'd1;
    end
  end

  // WORD REQUESTS
  logic [2:0] outstanding;            // requested words not yet taken by the window
  logic       take_word;
  logic       credit;
  logic       word_request;

  assign take_word = word_valid && word_ready;
  assign credit = (outstanding != 3'd4) || take_word;
  assign word_request = unit_active && credit && (unit_zero || word_available);
  assign read_enable = word_request && !unit_zero;
  assign skip_enable = skip_pending && payload_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_count <= '0;
      unit_active <= 1'b0;
      unit_zero <= 1'b0;
      skip_pending <= 1'b0;
      outstanding <= '0;
    end else if (restart) begin
      unit_count <= '0;
      unit_active <= 1'b0;
      unit_zero <= 1'b0;
      skip_pending <= 1'b0;
      outstanding <= '0;
    end else begin
      if (apply && advance) begin
        unit_count <= PAYLOAD_WORDS;
        unit_active <= 1'b1;
        unit_zero <= !outcome_deliver;
      end else if (word_request) begin
        unit_count <= unit_count - 11'd1;
        unit_active <= (unit_count != 11'd1);
      end
      if (apply && (outcome_late || outcome_corrupt)) begin
        skip_pending <= 1'b1;
      end else if (skip_enable) begin
        skip_pending <= 1'b0;
      end
      outstanding <= outstanding + 3'(word_request) - 3'(take_word);
    end
  end

  // WORD PIPELINE
  // A read word arrives three cycles after its word_request, matched by this delay line.
  logic [2:0] request_delay;
  logic [2:0] zero_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      zero_delay <= '0;
    end else if (restart) begin
      request_delay <= '0;
      zero_delay <= '0;
    end else begin
      request_delay <= {request_delay[1:0], word_request};
      zero_delay <= {zero_delay[1:0], unit_zero};
    end
  end

  // OUTPUT FIFO
  logic [31:0] slot [4];
  logic [2:0]  slot_write;
  logic [2:0]  slot_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
    end else if (restart) begin
      slot_write <= '0;
      slot_read <= '0;
    end else begin
      if (request_delay[2]) begin
        slot_write <= slot_write + 3'd1;
      end
      if (take_word) begin
        slot_read <= slot_read + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot[i] <= '0;
      end else if (request_delay[2] && (slot_write[1:0] == 2'(i))) begin
        slot[i] <= read_data & {32{!zero_delay[2]}};
      end
    end
  end

  assign word_valid = (slot_write != slot_read);
  assign word_data = slot[slot_read[1:0]];

endmodule
