// Payload FIFO and header queue between clk_adc and clk_dsp, with the hand-over restart.
module drfe_frame_buffer (
  // write side, clk_adc
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  output logic        adc_restart,
  input  logic        payload_write,
  input  logic [31:0] payload_data,
  input  logic        header_push,
  input  logic [47:0] header_index,
  input  logic [16:0] header_frame,
  input  logic        header_loss,
  output logic        frame_space,
  // read side, clk_dsp
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        pass_running,
  output logic        dsp_restart,
  output logic        header_valid,
  output logic [47:0] head_index,
  output logic [16:0] head_frame,
  output logic [10:0] head_address,
  output logic        head_loss,
  output logic [11:0] head_wait,
  input  logic        header_pop,
  output logic        word_available,
  output logic        payload_complete,
  output logic [10:0] read_pointer,
  input  logic        read_enable,
  input  logic        skip_enable,
  output logic [31:0] read_data
);

  localparam int POINTER_WIDTH = 12;
  localparam int SKIP_WIDTH = 9;
  localparam int QUEUE_WIDTH = 3;
  localparam int ENTRY_WIDTH = 48 + 17 + 11 + 1;
  localparam int WAIT_WIDTH = 12;
  localparam logic [POINTER_WIDTH-1:0] PAYLOAD_WORDS = POINTER_WIDTH'(1016);
  localparam logic [POINTER_WIDTH-1:0] MOST_USED = POINTER_WIDTH'(2048 - 1016);

  function automatic logic [POINTER_WIDTH-1:0] pointer_to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] pointer_from_gray(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [SKIP_WIDTH-1:0] skip_from_gray(input logic [SKIP_WIDTH-1:0] gray);
    logic [SKIP_WIDTH-1:0] binary;
    binary[SKIP_WIDTH-1] = gray[SKIP_WIDTH-1];
    for (int i = SKIP_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // HAND-OVER RESTART
  // The clk_dsp side leaves restart only after the clk_adc side reports a
  // cleared state, so neither side runs on the other's stale pointers. The
  // clk_adc side follows the clk_dsp side out of restart.
  logic dsp_running;
  logic dsp_running_adc;
  logic adc_cleared;
  logic adc_cleared_dsp;
  logic adc_cleared_seen;
  logic adc_live;
  logic dsp_release;

  drfe_sync #(.WIDTH(1)) dsp_running_sync (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (dsp_running),
    .q     (dsp_running_adc)
  );

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_restart <= 1'b1;
      adc_cleared <= 1'b0;
    end else begin
      adc_restart <= !dsp_running_adc;
      adc_cleared <= adc_restart;
    end
  end

  drfe_sync #(.WIDTH(2)) adc_state_sync (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     ({adc_rst_n, adc_cleared}),
    .q     ({adc_live, adc_cleared_dsp})
  );

  assign dsp_release = pass_running && adc_live && (adc_cleared_seen || !dsp_restart);

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      adc_cleared_seen <= 1'b0;
      dsp_restart <= 1'b1;
      dsp_running <= 1'b0;
    end else begin
      adc_cleared_seen <= adc_cleared_dsp;
      dsp_restart <= !dsp_release;
      dsp_running <= dsp_release;
    end
  end

  // WRITE POINTER AND MACRO WRITE REGISTERS
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [8:0]               macro_write_address;
  logic [31:0]              macro_write_data;
  logic [3:0]               macro_write_enable;

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      macro_write_enable <= '0;
    end else if (adc_restart) begin
      write_pointer <= '0;
      write_gray <= '0;
      macro_write_enable <= '0;
    end else begin
      if (payload_write) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      // one cycle behind, so a word is counted once the macro has written it
      write_gray <= pointer_to_gray(write_pointer);
      for (int m = 0; m < 4; m++) begin
        macro_write_enable[m] <= payload_write && (write_pointer[10:9] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      macro_write_address <= '0;
      macro_write_data <= '0;
    end else if (payload_write) begin
      macro_write_address <= write_pointer[8:0];
      macro_write_data <= payload_data;
    end
  end

  // HEADER QUEUE ENTRIES
  logic [ENTRY_WIDTH-1:0] entry [4];
  logic [QUEUE_WIDTH-1:0] queue_write;
  logic [QUEUE_WIDTH-1:0] queue_write_gray;
  logic [QUEUE_WIDTH-1:0] queue_write_next;

  assign queue_write_next = queue_write + QUEUE_WIDTH'(1);

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      queue_write <= '0;
      queue_write_gray <= '0;
    end else if (adc_restart) begin
      queue_write <= '0;
      queue_write_gray <= '0;
    end else if (header_push) begin
      queue_write <= queue_write_next;
      queue_write_gray <= queue_write_next ^ (queue_write_next >> 1);
    end
  end

  // The entries have no reset. clk_dsp can take an entry up to three of its edges after a
  // clk_adc reset has cleared the queue pointers, and must then find the header that was there.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_ff @(posedge clk_adc) begin
      if (header_push && (queue_write[1:0] == 2'(e))) begin
        entry[e] <= {header_index, header_frame, write_pointer[10:0], header_loss};
      end
    end
  end

  // FREE SPACE SEEN FROM CLK_ADC
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [SKIP_WIDTH-1:0]    skip_gray;
  logic [QUEUE_WIDTH-1:0]   queue_read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_adc;
  logic [SKIP_WIDTH-1:0]    skip_gray_adc;
  logic [QUEUE_WIDTH-1:0]   queue_read_gray_adc;
  logic [POINTER_WIDTH-1:0] read_count_adc;
  logic [SKIP_WIDTH-1:0]    skip_count_adc;
  logic [POINTER_WIDTH-1:0] released;
  logic [POINTER_WIDTH-1:0] used;
  logic                     queue_free;

  drfe_sync #(.WIDTH(POINTER_WIDTH + SKIP_WIDTH + QUEUE_WIDTH)) read_side_sync (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     ({read_gray, skip_gray, queue_read_gray}),
    .q     ({read_gray_adc, skip_gray_adc, queue_read_gray_adc})
  );

  // Words released are the words read plus 1016 per skipped payload, modulo 4096.
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      read_count_adc <= '0;
      skip_count_adc <= '0;
      released <= '0;
      used <= '0;
      queue_free <= 1'b0;
      frame_space <= 1'b0;
    end else if (adc_restart) begin
      read_count_adc <= '0;
      skip_count_adc <= '0;
      released <= '0;
      used <= '0;
      queue_free <= 1'b0;
      frame_space <= 1'b0;
    end else begin
      read_count_adc <= pointer_from_gray(read_gray_adc);
      skip_count_adc <= skip_from_gray(skip_gray_adc);
      released <= read_count_adc + {skip_count_adc[1:0], 10'd0} - {skip_count_adc, 3'd0};
      used <= write_pointer - released;
      // four entries in use when the Gray counts differ in their top two bits only
      queue_free <= (queue_write_gray != {~queue_read_gray_adc[2:1], queue_read_gray_adc[0]});
      frame_space <= queue_free && (used <= MOST_USED) && dsp_running_adc;
    end
  end

  // MACROS
  logic [8:0]  macro_read_address;
  logic [3:0]  macro_read_enable;
  logic [31:0] macro_read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    drfe_sram_2p_512x32 sram (
      .write_clk     (clk_adc),
      .write_enable  (macro_write_enable[m]),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .read_clk      (clk_dsp),
      .read_enable   (macro_read_enable[m]),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data[m])
    );
  end

  // WRITE POINTER SEEN FROM CLK_DSP
  logic [POINTER_WIDTH-1:0] write_gray_dsp;
  logic [QUEUE_WIDTH-1:0]   queue_write_gray_dsp;
  logic [QUEUE_WIDTH-1:0]   queue_write_settled;
  logic [POINTER_WIDTH-1:0] write_count_dsp;

  drfe_sync #(.WIDTH(POINTER_WIDTH + QUEUE_WIDTH)) write_side_sync (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     ({write_gray, queue_write_gray}),
    .q     ({write_gray_dsp, queue_write_gray_dsp})
  );

  // The third stage keeps every use of the crossing at least one cycle behind
  // adc_live, so no header or word is taken from pointers that a clk_adc reset
  // has just cleared.
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      write_count_dsp <= '0;
      queue_write_settled <= '0;
    end else if (dsp_restart) begin
      write_count_dsp <= '0;
      queue_write_settled <= '0;
    end else begin
      write_count_dsp <= pointer_from_gray(write_gray_dsp);
      queue_write_settled <= queue_write_gray_dsp;
    end
  end

  // READ POINTERS
  // A skip moves the read address by 1016 words, which is no Gray step, so
  // skipped payloads cross as a count of their own next to the count of words read.
  logic [POINTER_WIDTH-1:0] read_address;
  logic [POINTER_WIDTH-1:0] read_count;
  logic [SKIP_WIDTH-1:0]    skip_count;
  logic [QUEUE_WIDTH-1:0]   queue_read;
  logic [QUEUE_WIDTH-1:0]   queue_read_next;
  logic [POINTER_WIDTH-1:0] read_count_next;
  logic [SKIP_WIDTH-1:0]    skip_count_next;

  assign queue_read_next = queue_read + QUEUE_WIDTH'(1);
  assign read_count_next = read_count + POINTER_WIDTH'(1);
  assign skip_count_next = skip_count + SKIP_WIDTH'(1);

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      read_address <= '0;
      read_count <= '0;
      read_gray <= '0;
      skip_count <= '0;
      skip_gray <= '0;
      queue_read <= '0;
      queue_read_gray <= '0;
    end else if (dsp_restart) begin
      read_address <= '0;
      read_count <= '0;
      read_gray <= '0;
      skip_count <= '0;
      skip_gray <= '0;
      queue_read <= '0;
      queue_read_gray <= '0;
    end else begin
      if (read_enable) begin
        read_address <= read_address + POINTER_WIDTH'(1);
        read_count <= read_count_next;
        read_gray <= pointer_to_gray(read_count_next);
      end else if (skip_enable) begin
        read_address <= read_address + PAYLOAD_WORDS;
        skip_count <= skip_count_next;
        skip_gray <= skip_count_next ^ (skip_count_next >> 1);
      end
      if (header_pop) begin
        queue_read <= queue_read_next;
        queue_read_gray <= queue_read_next ^ (queue_read_next >> 1);
      end
    end
  end

  assign read_pointer = read_address[10:0];

  // FILL LEVEL
  // Flags are one cycle old, so a read or skip in the last cycle is taken off.
  logic [POINTER_WIDTH-1:0] level;
  logic                     level_one;
  logic                     level_two;
  logic                     level_payload;
  logic                     read_last;
  logic                     skip_last;

  assign level = write_count_dsp - read_address;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      level_one <= 1'b0;
      level_two <= 1'b0;
      level_payload <= 1'b0;
      read_last <= 1'b0;
      skip_last <= 1'b0;
    end else if (dsp_restart) begin
      level_one <= 1'b0;
      level_two <= 1'b0;
      level_payload <= 1'b0;
      read_last <= 1'b0;
      skip_last <= 1'b0;
    end else begin
      level_one <= (level != '0);
      level_two <= (level[POINTER_WIDTH-1:1] != '0);
      level_payload <= (level >= PAYLOAD_WORDS);
      read_last <= read_enable;
      skip_last <= skip_enable;
    end
  end

  assign word_available = adc_live && !skip_last && (read_last ? level_two : level_one);
  assign payload_complete = adc_live && !skip_last && !read_last && level_payload;

  // HEADER QUEUE HEAD
  logic [ENTRY_WIDTH-1:0] head;

  assign header_valid = adc_live && (queue_write_settled != queue_read_gray);
  assign head = entry[queue_read[1:0]];
  assign {head_index, head_frame, head_address, head_loss} = head;

  // HEADER WAIT
  // Each entry counts the cycles since clk_dsp first saw it, holding at 4,095, so that
  // a header's wait runs from its entry into the queue, also behind another header.
  logic [QUEUE_WIDTH-1:0] queue_write_seen;
  logic [QUEUE_WIDTH-1:0] queue_used;
  logic [WAIT_WIDTH-1:0]  entry_wait [4];

  assign queue_write_seen = {queue_write_settled[2],
                             ^queue_write_settled[2:1],
                             ^queue_write_settled[2:0]};
  assign queue_used = queue_write_seen - queue_read;

  for (genvar e = 0; e < 4; e++) begin : g_wait
    logic [1:0] place;  // places behind the head

    assign place = 2'(e) - queue_read[1:0];

    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        entry_wait[e] <= '0;
      end else if (dsp_restart) begin
        entry_wait[e] <= '0;
      end else if (adc_live && ({1'b0, place} < queue_used)) begin
        if (entry_wait[e] != '1) begin
          entry_wait[e] <= entry_wait[e] + WAIT_WIDTH'(1);
        end
      end else begin
        entry_wait[e] <= '0;
      end
    end
  end

  assign head_wait = entry_wait[queue_read[1:0]];

  // READ PIPELINE
  // read_enable in cycle n gives read_data in cycle n + 3: address register,
  // macro access, capture register at the macro pins.
  logic [3:0]  read_stage;
  logic [3:0]  capture_select;
  logic [31:0] capture [4];

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      macro_read_enable <= '0;
      read_stage <= '0;
      capture_select <= '0;
    end else if (dsp_restart) begin
      macro_read_enable <= '0;
      read_stage <= '0;
      capture_select <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        macro_read_enable[m] <= read_enable && (read_address[10:9] == 2'(m));
      end
      read_stage <= macro_read_enable;
      capture_select <= read_stage;
    end
  end

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      macro_read_address <= '0;
    end else if (read_enable) begin
      macro_read_address <= read_address[8:0];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_capture
    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        capture[m] <= '0;
      end else if (read_stage[m]) begin
        capture[m] <= macro_read_data[m];
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int m = 0; m < 4; m++) begin
      read_data = read_data | (capture[m] & {32{capture_select[m]}});
    end
  end

endmodule
