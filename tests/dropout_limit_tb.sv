// Fills and delivery across a dropout near the buffer's limit, at one Doppler extreme.
`timescale 1ns/1ps

module dropout_limit_tb;

  `include "drfe_frame_bench.svh"

  // STIMULUS
  string extreme = "";
  int frames_before = 8;    // frames ahead of the dropout, the first one not handled
  int missing = 4520;       // frame slots with adc_valid low
  int frames_between = 0;   // frames after the dropout and ahead of one more missing frame
  int frames_after = 200;
  int second_length = 0;    // 117,187 or 117,188 to end a second of that many frames inside the dropout
  int lead = 2;             // slots from the dropout's start to that second's end, up to the last missing one
  string outcome = "kept";
  string run_name;
  int handled_before;
  int first_number;

  // REGISTERS AND LOG
  logic [31:0] log_count;
  logic [31:0] frame_count;
  logic [31:0] error_count;
  logic [63:0] entries [256];

  // PLANNED LOG
  // Slot 0 is the first frame sent. Without +second every frame is in second 5000 and numbered from
  // FIRST_FRAME. With it, the dropout starts lead slots before the end of second 5000, which then has
  // second_length frames. With +between the dropout is followed by that many frames and one more missing
  // slot, so the header ahead of that slot can still wait behind the reader's lag.
  function automatic int slot_number(input longint slot);
    longint number;
    number = longint'(first_number) + slot;
    if (second_length != 0 && number >= longint'(second_length)) number -= longint'(second_length);
    return int'(number);
  endfunction

  function automatic int slot_seconds(input longint slot);
    if (second_length != 0 && longint'(first_number) + slot >= longint'(second_length)) return 5001;
    return 5000;
  endfunction

  function automatic int next_number(input int number);
    return number == 117187 ? 0 : number + 1;
  endfunction

  // kept: every missing frame filled and every frame delivered.
  // lag: the fill timer lags a whole frame, so one fill fewer is made and the first frame after the dropout is
  // replaced by zeros and logged corrupt.
  // zeros: every missing frame filled, and the first frame after the dropout replaced as in lag.
  // In both the next frame is re-based under rule 2 and logged late and corrupt, since a header after 4,608
  // fills or more ends a spare fill numbered 117,187.
  function automatic longint fills_planned();
    return longint'(missing) - (outcome == "lag" ? 1 : 0) + (frames_between > 0 ? 1 : 0);
  endfunction

  // first entry after the dropout's fills
  function automatic longint dropout_end_planned();
    return longint'(handled_before) + longint'(missing) - (outcome == "lag" ? 1 : 0);
  endfunction

  // fill for the slot after the +between frames, -1 without one
  function automatic longint lone_fill_planned();
    return frames_between > 0 ? dropout_end_planned() + longint'(frames_between) : -1;
  endfunction

  function automatic longint handled_planned();
    return longint'(handled_before) + fills_planned() + longint'(frames_between) + longint'(frames_after);
  endfunction

  function automatic int slots_sent();
    return frames_before + missing + frames_between + (frames_between > 0 ? 1 : 0) + frames_after;
  endfunction

  function automatic logic rebased_planned();
    return outcome != "kept";
  endfunction

  // {corrupt, late, fill, frame number} of entry n, with trailing fills after the stream's end
  function automatic logic [19:0] planned_entry(input longint n);
    longint dropout_end;
    longint handled;
    longint skipped;
    longint last_slot;
    int number;
    logic [2:0] flags;
    dropout_end = dropout_end_planned();
    handled = handled_planned();
    skipped = outcome == "lag" ? 1 : 0;
    last_slot = longint'(slots_sent()) - 1;
    flags = 3'b000;
    if (n < longint'(handled_before)) begin
      number = slot_number(n + 1);
    end else if (n < dropout_end) begin
      number = slot_number(handled_before);
      for (longint k = handled_before; k <= n; k++) number = next_number(number);
      flags = 3'b001;
    end else if (n == lone_fill_planned()) begin
      number = next_number(slot_number(n));
      flags = 3'b001;
    end else if (n < handled) begin
      number = slot_number(n + 1 + skipped);
      if (outcome != "kept" && n == dropout_end) flags = 3'b100;
      if (rebased_planned() && n == dropout_end + 1) flags = 3'b110;
    end else begin
      number = slot_number(last_slot);
      for (longint k = handled; k <= n; k++) number = next_number(number);
      flags = 3'b001;
    end
    return {flags, 17'(number)};
  endfunction

  function automatic string planned_text(input logic [19:0] want);
    string text;
    text = $sformatf("frame %0d", want[16:0]);
    if (want[17]) text = {text, ", fill"};
    if (want[18]) text = {text, ", late"};
    if (want[19]) text = {text, ", corrupt"};
    return text;
  endfunction

  task automatic check_log();
    longint handled;
    longint first_entry;
    longint trailing;
    longint entry_count;
    longint fills;
    longint late;
    longint corrupt;
    logic [63:0] entry;
    logic [19:0] want;
    longint dropout_end;
    longint lone_fill;
    handled = handled_planned();
    fills = fills_planned();
    late = rebased_planned() ? 1 : 0;
    corrupt = (outcome == "kept" ? 0 : 1) + late;
    entry_count = longint'(log_count);
    first_entry = entry_count > 256 ? entry_count - 256 : 0;
    for (longint n = first_entry; n < entry_count; n++) read_log(int'(n % 256), entries[n % 256]);

    trailing = 0;
    for (longint n = entry_count - 1; n >= first_entry && entries[n % 256][60]; n--) trailing++;
    $display("LOG_COUNT %0d, fills %0d, late %0d, corrupt %0d, loss-before %0d, %0d fills after the stream's end",
             log_count, frame_count[15:0], frame_count[31:16], error_count[15:0], error_count[31:16], trailing);

    if (log_count != 32'(handled + trailing))
      fail($sformatf("LOG_COUNT %0d, not %0d for %0d frames, %0d fills and %0d fills after the stream's end",
                     log_count, handled + trailing, handled - fills, fills, trailing));
    if (frame_count[15:0] != 16'(fills + trailing))
      fail($sformatf("%0d fills for %0d missing frames, %0d planned (%0d counted, %0d of them after the stream's end)",
                     longint'(frame_count[15:0]) - trailing, missing, fills, frame_count[15:0], trailing));
    if (frame_count[31:16] != 16'(late))
      fail($sformatf("FRAME_COUNT counts %0d late frames, not %0d", frame_count[31:16], late));
    if (error_count[15:0] != 16'(corrupt))
      fail($sformatf("ERROR_COUNT counts %0d corrupt frames, not %0d", error_count[15:0], corrupt));
    if (error_count[31:16] != 0)
      fail($sformatf("ERROR_COUNT counts %0d loss-before flags, not 0", error_count[31:16]));
    if (trailing > 2) fail($sformatf("%0d fills after the stream's end, at most 2 fit before the STOP", trailing));

    // The entry after the last fill decides the outcome, and a long +after would push it out of the ring
    // and leave it unchecked.
    dropout_end = dropout_end_planned();
    lone_fill = lone_fill_planned();
    if (dropout_end < first_entry)
      fail($sformatf("entry %0d, the first after the dropout, is no longer in the log ring (entries %0d to %0d)",
                     dropout_end, first_entry, entry_count - 1));

    // The entries around the end of the dropout and around the lone missing slot are shown in every run.
    for (longint n = first_entry; n < entry_count; n++) begin
      entry = entries[n % 256];
      want = planned_entry(n);
      if ((n >= dropout_end - 2 && n < dropout_end + 4) || (lone_fill >= 0 && n >= lone_fill - 2 && n < lone_fill + 4))
        $display("entry %0d: %s", n, entry_text(entry));
      if (entry[16:0] != want[16:0] || entry[62:60] != want[19:17] || entry[63])
        fail($sformatf("entry %0d is %s, expected %s", n, entry_text(entry), planned_text(want)));
    end
  endtask

  // DIGITIZER STREAM
  task automatic send_slots(input int first, input int count);
    for (int slot = first; slot < first + count; slot++) begin
      frame_started = slot;
      for (int word = 0; word < 1024; word++) begin
        @(posedge clk_adc);
        #1.0;
        adc_valid = 1'b1;
        case (word)
          0: adc_data = {2'b00, 30'(slot_seconds(slot))};
          1: adc_data = 32'(slot_number(slot));
          default: adc_data = frame_word(slot, word);
        endcase
      end
      frames_sent++;
    end
  endtask

  initial begin
    real start_ns;
    logic [31:0] status;
    int lone_slot;
    string between_text;
    if (!$value$plusargs("extreme=%s", extreme) || (extreme != "fast" && extreme != "slow")) begin
      $display("no +extreme=fast or +extreme=slow given");
      $display("DROPOUT FAIL");
      $finish;
    end
    void'($value$plusargs("missing=%d", missing));
    void'($value$plusargs("between=%d", frames_between));
    void'($value$plusargs("after=%d", frames_after));
    void'($value$plusargs("second=%d", second_length));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("outcome=%s", outcome));
    if ((second_length != 0 && second_length != 117187 && second_length != 117188)
        || frames_between < 0 || (frames_between > 0 && outcome != "kept")
        || lead < 0 || lead > missing + (frames_between > 0 ? frames_between + 1 : 0)
        || (outcome != "kept" && outcome != "lag" && outcome != "zeros")) begin
      $display("+second must be 117187 or 117188, +between 0 or more and only with +outcome=kept,");
      $display("+lead from 0 to the last missing slot, +outcome kept, lag or zeros");
      $display("DROPOUT FAIL");
      $finish;
    end
    if (!$value$plusargs("name=%s", run_name)) run_name = extreme;
    bench_name = {"DROPOUT ", run_name};
    first_number = second_length != 0 ? second_length - lead - frames_before : FIRST_FRAME;
    adc_period_ns = dsp_period_ns * (extreme == "fast" ? 1.0 - 1e-4 : 1.0 + 1e-4);
    handled_before = frames_before - 1;
    watchdog_cycles = longint'(slots_sent() + 16) * 1030 + 60000;
    lone_slot = frames_before + missing + frames_between;
    if (frames_between > 0)
      between_text = $sformatf("%0d frames, 1 missing at %0d:%0d, ", frames_between, slot_seconds(lone_slot),
                               slot_number(lone_slot));
    $display("clk_dsp %0.3f ns, clk_adc %0.7f ns (%s), %0d frames, %0d missing from %0d:%0d, %s%0d frames, outcome %s",
             dsp_period_ns, adc_period_ns, extreme, frames_before, missing, slot_seconds(frames_before),
             slot_number(frames_before), between_text, frames_after, outcome);
    fork
      run_dsp_clock();
      run_adc_clock();
    join_none

    reset_all();
    start_pass();
    start_ns = $realtime;
    send_slots(0, frames_before);
    fork
      send_gap(longint'(missing) * 1024);
      begin
        #(real'(missing) * 512.0 * dsp_period_ns);
        axi_read(REG_STATUS, status);
        if (status[2:0] != {1'b1, PASS_RUNNING})
          fail($sformatf("STATUS 0x%08h in the dropout, not running and tracking", status));
      end
    join
    send_slots(frames_before + missing, frames_between);
    if (frames_between > 0) send_gap(1024);
    send_slots(slots_sent() - frames_after, frames_after);
    send_gap(16);
    $display("stream sent in %0.3f ms", ($realtime - start_ns) * 1e-6);

    // The last header ends 1,016 words before the stream and is taken within the buffer's lag of 1,040
    // cycles, so 1,200 cycles cover it and leave room for at most two fills after it.
    dsp_cycles(1200);
    axi_read(REG_STATUS, status);
    if (status[2:0] != {1'b1, PASS_RUNNING})
      fail($sformatf("STATUS 0x%08h after the stream, not running and tracking", status));
    stop_pass();
    axi_read(REG_LOG_COUNT, log_count);
    axi_read(REG_FRAME_COUNT, frame_count);
    axi_read(REG_ERROR_COUNT, error_count);
    check_log();
    finish_run(bench_name);
  end

endmodule
