// Delay and phase polynomials per output pair from the live segment table.
module drfe_poly_engine (
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        dsp_restart,

  // SEGMENT TABLES
  input  logic        table_swap,      // pass start, loading table becomes live
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [63:0] table_data,
  output logic        table_live,

  // PAIR STEPPING
  input  logic        pair_advance,
  output logic        engine_ready,
  output logic        pass_end,
  output logic [31:0] increment0,
  output logic [31:0] increment1,
  output logic [31:0] phase_even,
  output logic [31:0] phase_odd
);

  // Only bits 32:0 of the 48-bit delay differences reach the lane increments, and
  // the low bits of a wrapping sum never depend on its high bits, so only those are kept.
  localparam int DELAY_WIDTH = 33;

  // LIVE TABLE
  logic live;
  logic live_next;

  assign live_next = live ^ table_swap;
  assign table_live = live;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      live <= 1'b0;
    end else begin
      live <= live_next;
    end
  end

  // SEGMENT FETCH
  logic       fetch_active;
  logic [5:0] fetch_segment;
  logic [2:0] fetch_word;
  logic       read_request;
  logic       read_returning;
  logic [2:0] read_returning_word;
  logic       read_captured;
  logic [2:0] read_captured_word;
  logic       bank_full;
  logic       load;
  logic       finish;

  assign read_request = fetch_active & ~dsp_restart;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      fetch_active <= 1'b1;
      fetch_segment <= '0;
      fetch_word <= '0;
    end else if (dsp_restart) begin
      fetch_active <= 1'b1;
      fetch_segment <= '0;
      fetch_word <= '0;
    end else if (load) begin
      fetch_active <= ~finish;
      fetch_segment <= fetch_segment + 6'd1;
      fetch_word <= '0;
    end else if (fetch_active) begin
      fetch_active <= (fetch_word != 3'd7);
      fetch_word <= fetch_word + 3'd1;
    end
  end

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      read_returning <= 1'b0;
      read_returning_word <= '0;
      read_captured <= 1'b0;
      read_captured_word <= '0;
    end else if (dsp_restart) begin
      read_returning <= 1'b0;
      read_returning_word <= '0;
      read_captured <= 1'b0;
      read_captured_word <= '0;
    end else begin
      read_returning <= read_request;
      read_returning_word <= fetch_word;
      read_captured <= read_returning;
      read_captured_word <= read_returning_word;
    end
  end

  // TABLE MACROS
  logic [1:0]       table_loading;
  logic [1:0][63:0] table_read_data;
  logic [1:0][32:0] table_capture;

  for (genvar t = 0; t < 2; t++) begin : g_table
    assign table_loading[t] = (live_next != 1'(t));

    drfe_sram_1p_512x64 segment_table (
      .clk          (clk_dsp),
      .chip_enable  (table_loading[t] ? table_write : read_request),
      .write_enable (table_loading[t] & table_write),
      .read_enable  (~table_loading[t] & read_request),
      .address      (table_loading[t] ? table_address : {fetch_segment, fetch_word}),
      .write_data   (table_data),
      .read_data    (table_read_data[t])
    );

    // The macro read access takes most of the cycle, so its data goes straight
    // into this register, with no enable or clear in front of it.
    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        table_capture[t] <= '0;
      end else begin
        table_capture[t] <= table_read_data[t][32:0];
      end
    end
  end

  // PREFETCH BANK
  logic [32:0]            fetched;
  logic [15:0]            bank_length;
  logic [31:0]            bank_a1;
  logic [DELAY_WIDTH-1:0] bank_a2;
  logic [DELAY_WIDTH-1:0] bank_a3;
  logic [31:0]            bank_p;
  logic [31:0]            bank_b1;
  logic [31:0]            bank_b2;
  logic [31:0]            bank_b3;

  assign fetched = table_capture[live];

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      bank_length <= '0;
      bank_a1 <= '0;
      bank_a2 <= '0;
      bank_a3 <= '0;
      bank_p <= '0;
      bank_b1 <= '0;
      bank_b2 <= '0;
      bank_b3 <= '0;
    end else if (read_captured) begin
      case (read_captured_word)
        3'd0: bank_length <= fetched[15:0];
        3'd1: bank_a1 <= fetched[31:0];
        3'd2: bank_a2 <= fetched;
        3'd3: bank_a3 <= fetched;
        3'd4: bank_p <= fetched[31:0];
        3'd5: bank_b1 <= fetched[31:0];
        3'd6: bank_b2 <= fetched[31:0];
        default: bank_b3 <= fetched[31:0];
      endcase
    end
  end

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      bank_full <= 1'b0;
    end else if (dsp_restart) begin
      bank_full <= 1'b0;
    end else if (load) begin
      bank_full <= 1'b0;
    end else if (read_captured && read_captured_word == 3'd7) begin
      bank_full <= 1'b1;
    end
  end

  // SEGMENT SEQUENCE
  logic        loaded;
  logic        ended;
  logic        last;
  logic [15:0] remaining;
  logic        switching;
  logic        update;

  // The operand selects use only registered state, so the late pair_advance
  // reaches the difference registers through their enable alone.
  assign switching = last | ~loaded;
  assign update = pair_advance | (~loaded & ~ended & bank_full);
  assign load = bank_full & ((~loaded & ~ended) | (pair_advance & last));
  assign finish = (bank_length == 16'd0);
  assign engine_ready = loaded & (~last | bank_full);

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      loaded <= 1'b0;
      ended <= 1'b0;
      last <= 1'b0;
      remaining <= '0;
      pass_end <= 1'b0;
    end else if (dsp_restart) begin
      loaded <= 1'b0;
      ended <= 1'b0;
      last <= 1'b0;
      remaining <= '0;
      pass_end <= 1'b0;
    end else begin
      pass_end <= load & finish;
      if (load) begin
        loaded <= ~finish;
        ended <= finish;
        last <= (bank_length == 16'd1);
        remaining <= bank_length;
      end else if (pair_advance) begin
        last <= (remaining == 16'd2);
        remaining <= remaining - 16'd1;
      end
    end
  end

  // FORWARD DIFFERENCES
  // Each sum is formed from operands chosen between the running state and the
  // bank, so a segment load reuses the stepping adders. The registers hold the
  // values for the pair at the outputs plus the second differences one pair ahead.
  logic [31:0]            a1;
  logic [31:0]            a1_half;   // a1 + (a2 >>> 1), lane 1 increment
  logic [31:0]            a2;
  logic [DELAY_WIDTH-1:0] a2_next;
  logic [DELAY_WIDTH-1:0] a3;
  logic [31:0]            ph;
  logic [31:0]            ph_half;   // ph + (b1 >>> 1), odd phase
  logic [31:0]            b1;
  logic [31:0]            b1_next;
  logic [31:0]            b2_next;
  logic [31:0]            b3;

  logic [31:0]            a1_base;
  logic [31:0]            a1_step;
  logic [DELAY_WIDTH-1:0] a2_base;
  logic [DELAY_WIDTH-1:0] a3_base;
  logic [31:0]            ph_base;
  logic [31:0]            ph_step;
  logic [31:0]            b1_base;
  logic [31:0]            b2_base;
  logic [31:0]            b3_base;

  assign a1_base = switching ? bank_a1 : a1;
  assign a1_step = switching ? 32'd0 : a2;
  assign a2_base = switching ? bank_a2 : a2_next;
  assign a3_base = switching ? bank_a3 : a3;
  assign ph_base = switching ? bank_p : ph;
  assign ph_step = switching ? 32'd0 : b1;
  assign b1_base = switching ? bank_b1 : b1_next;
  assign b2_base = switching ? bank_b2 : b2_next;
  assign b3_base = switching ? bank_b3 : b3;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      a1 <= '0;
      a1_half <= '0;
      a2 <= '0;
      a2_next <= '0;
      a3 <= '0;
      ph <= '0;
      ph_half <= '0;
      b1 <= '0;
      b1_next <= '0;
      b2_next <= '0;
      b3 <= '0;
    end else if (update) begin
      a1 <= a1_base + a1_step;
      a1_half <= a1_base + a1_step + a2_base[32:1];
      a2 <= a2_base[31:0];
      a2_next <= a2_base + a3_base;
      a3 <= a3_base;
      ph <= ph_base + ph_step;
      ph_half <= ph_base + ph_step + {b1_base[31], b1_base[31:1]};
      b1 <= b1_base;
      b1_next <= b1_base + b2_base;
      b2_next <= b2_base + b3_base;
      b3 <= b3_base;
    end
  end

  assign increment0 = a1;
  assign increment1 = a1_half;
  assign phase_even = ph;
  assign phase_odd = ph_half;

endmodule
