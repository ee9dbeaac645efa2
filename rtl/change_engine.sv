// Changing-element engine of one decode lane
//
// The engine retires one mode token per cycle. It keeps a0, the colour and a
// window of eight reference entries (two SRAM words, refilled one word per
// cycle), finds b1 and b2 by comparing the window with a0, and sends every new
// change both into the current-line SRAM and onto the event stream to the
// raster expander. At a line end it restarts the decoder at the next line's
// first bit and swaps the roles of the two SRAMs.
module change_engine (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             token_valid,
  output logic             token_ready,
  input  logic [2:0]       token_kind,
  input  logic [2:0]       token_delta,
  input  logic [11:0]      token_run,
  input  logic             token_run_final,
  input  logic             token_run_second,
  input  logic [1:0]       token_status,
  input  logic [23:0]      token_next_offset,
  output logic             restart,
  output logic [23:0]      restart_offset,
  input  logic [1:0]       band_plane,
  input  logic [5:0]       band_number,

  output logic [1:0]       ram_men,
  output logic [1:0]       ram_wen,
  output logic [1:0]       ram_ren,
  output logic [1:0][8:0]  ram_addr,
  output logic [63:0]      ram_din,
  input  logic [1:0][63:0] ram_dout,

  output logic             event_valid,
  output logic [1:0]       event_kind,
  output logic [10:0]      event_data,
  input  logic             event_ready,

  output logic [2:0]       error_set,
  output logic             busy
);

  localparam logic [2:0] KIND_VERTICAL = 3'd0;
  localparam logic [2:0] KIND_PASS = 3'd1;
  localparam logic [2:0] KIND_RUN = 3'd2;
  localparam logic [2:0] KIND_END = 3'd3;

  localparam logic [1:0] EVENT_CHANGE = 2'd0;
  localparam logic [1:0] EVENT_LINE = 2'd1;
  localparam logic [1:0] EVENT_BAND = 2'd2;
  localparam logic [1:0] EVENT_PASS = 2'd3;

  localparam logic [11:0] LINE_END = 12'd2048;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_LINE_END,
    STATE_ERROR,
    STATE_DRAIN
  } state_t;

  state_t state;

  // Token buffer
  // Run, offset and status wait in two slots behind a read pointer. A pop
  // then flips one flop for them instead of loading 38 head bits late in the
  // cycle.
  logic        head_valid;
  logic [2:0]  head_kind;
  logic [2:0]  head_delta;
  logic [11:0] head_run;
  logic        head_final;
  logic        head_second;
  logic [1:0]  head_status;
  logic [23:0] head_offset;
  logic        head_eol_start;
  logic        spare_valid;
  logic [2:0]  spare_kind;
  logic [2:0]  spare_delta;
  logic        spare_final;
  logic        spare_second;
  logic        token_take;
  logic        head_pop;

  logic [1:0][11:0] slot_run;
  logic [1:0][1:0]  slot_status;
  logic [1:0][23:0] slot_offset;
  logic [1:0]       slot_eol_start;
  logic             read_slot;
  logic             write_slot;

  // An end token is taken only into an empty buffer. Behind a line's last
  // token it would be dropped by the restart, after the decoder has already
  // closed the band.
  assign token_ready = !spare_valid && state != STATE_LINE_END &&
                       (token_kind != KIND_END || !head_valid);
  assign token_take = token_valid && token_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (state == STATE_LINE_END) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_valid <= spare_valid || token_take;
      spare_valid <= 1'b0;
    end else if (token_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      if (spare_valid) begin
        head_kind <= spare_kind;
        head_delta <= spare_delta;
        head_final <= spare_final;
        head_second <= spare_second;
      end else begin
        head_kind <= token_kind;
        head_delta <= token_delta;
        head_final <= token_run_final;
        head_second <= token_run_second;
      end
    end

    if (token_take) begin
      spare_kind <= token_kind;
      spare_delta <= token_delta;
      spare_final <= token_run_final;
      spare_second <= token_run_second;
    end
  end

  // Run, offset and status slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else if (state == STATE_LINE_END) begin
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      if (head_pop)
        read_slot <= !read_slot;
      if (token_take)
        write_slot <= !write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (token_take) begin
      slot_run[write_slot] <= token_run;
      slot_status[write_slot] <= token_status;
      slot_offset[write_slot] <= token_next_offset;
      slot_eol_start[write_slot] <= token_delta[0];
    end
  end

  assign head_run = slot_run[read_slot];
  assign head_status = slot_status[read_slot];
  assign head_offset = slot_offset[read_slot];
  assign head_eol_start = slot_eol_start[read_slot];

  logic head_vertical;
  logic head_pass;
  logic head_run_code;
  logic head_end;

  assign head_vertical = head_kind == KIND_VERTICAL;
  assign head_pass = head_kind == KIND_PASS;
  assign head_run_code = head_kind == KIND_RUN;
  assign head_end = !head_vertical && !head_pass && !head_run_code;

  // Line state
  logic [11:0] a0;
  logic        line_start;
  logic        line_busy;
  logic        colour;
  logic        run_fresh;
  logic        line_pending;
  logic [23:0] step_offset;
  logic [1:0]  tag_plane;
  logic [5:0]  tag_band;

  // Reference window
  logic [7:0][11:0] window;
  logic [1:0]       window_valid;
  logic [7:0]       entry_valid;

  assign entry_valid = {{4{window_valid[1]}}, {4{window_valid[0]}}};

  // Step: compare
  // Windows start on a word boundary, so entry i has the parity of i. An
  // empty entry counts as greater than a0, which keeps the compare a
  // thermometer code, and b1 at entry i then means greater[i] and not
  // greater[i - 2].
  logic [7:0] greater;
  logic [7:0] b1_pick;
  logic [7:0] b2_pick;

  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign greater[i] = line_start || !entry_valid[i] || window[i] > a0;
    if (i < 2) begin : g_low
      assign b1_pick[i] = (i[0] == colour) && greater[i];
    end else begin : g_high
      assign b1_pick[i] = (i[0] == colour) && greater[i] && !greater[i - 2];
    end
    if (i == 0) begin : g_b2_low
      assign b2_pick[i] = 1'b0;
    end else begin : g_b2_high
      assign b2_pick[i] = b1_pick[i - 1];
    end
  end

  // Step: vertical targets, precomputed for every entry
  // Whether a1 lies right of a0 is checked in the next cycle (see below), so
  // that a0 does not fan out to a second bank of comparators.
  // We match the entry against 2,048 minus the offset, which keeps the adder
  // out of the line end decision.
  logic [7:0][12:0] target;
  logic [7:0]       target_good;
  logic [7:0]       target_at_end;
  logic [11:0]      end_less_delta;

  assign end_less_delta = LINE_END - {{9{head_delta[2]}}, head_delta};

  for (genvar i = 0; i < 8; i++) begin : g_target
    assign target[i] = {1'b0, window[i]} + {{10{head_delta[2]}}, head_delta};
    assign target_good[i] = !target[i][12] && !(target[i][11] && |target[i][10:0]);
    assign target_at_end[i] = window[i] == end_less_delta;
  end

  // Step: select
  logic [12:0] a1;
  logic [11:0] b2;
  logic        a1_good;
  logic        a1_at_end;
  logic        b2_inside;

  always_comb begin
    a1 = '0;
    b2 = '0;
    a1_good = 1'b0;
    a1_at_end = 1'b0;
    b2_inside = 1'b0;
    for (int i = 0; i < 8; i++) begin
      a1 = a1 | ({13{b1_pick[i]}} & target[i]);
      b2 = b2 | ({12{b2_pick[i]}} & window[i]);
      a1_good = a1_good | (b1_pick[i] & target_good[i]);
      a1_at_end = a1_at_end | (b1_pick[i] & target_at_end[i]);
      b2_inside = b2_inside | (b2_pick[i] & !window[i][11]);
    end
  end

  // Step: runs
  logic [12:0] position;
  logic        position_over;
  logic        run_zero;

  assign position = {1'b0, a0} + {1'b0, head_run};
  assign position_over = position[12] || (position[11] && |position[10:0]);
  assign run_zero = run_fresh && head_run == 12'd0;

  // Step: fire
  // b1_ready and b2_ready say whether the window holds b1 (and b2) for the
  // current a0 and colour. They are registered a cycle ahead, so the compare
  // of this cycle reaches only a0, the window and the flags, never the pop.
  logic in_run;
  logic step_ready;
  logic step;
  logic step_taken;
  logic b1_ready;
  logic b2_ready;
  logic resolve;
  logic finish;
  logic step_error;
  logic step_line_end;
  logic step_change;
  logic [11:0] a0_next;

  // Late check of a1 > a0
  // Only a vertical code with a negative offset can break it. When it
  // fails, the token in this cycle is still popped but has no effect, and
  // the band ends as after any code error. The drain would drop that token
  // anyway, and the pop stays free of the a0 compare.
  logic        check_left;
  logic [11:0] a0_before;
  logic        left_error;
  logic        fault;

  assign left_error = check_left && a0 <= a0_before;

  // A failed step or check sets fault, and the state follows a cycle later
  // while the engine holds. An end token waits out check_left the same way.
  // This keeps the a0 compares off the state and the band reset.
  assign in_run = head_valid && state == STATE_RUN && !line_pending && event_ready && !fault;
  assign step_ready = head_vertical ? b1_ready : head_pass ? b2_ready : head_run_code;
  assign step = in_run && step_ready;
  assign step_taken = step && !left_error;
  assign finish = head_valid && state == STATE_RUN && !line_pending && event_ready && !check_left && !fault && head_end;
  assign resolve = head_valid && state == STATE_RUN && line_pending && event_ready;

  always_comb begin
    step_error = 1'b0;
    step_line_end = 1'b0;
    step_change = 1'b0;
    a0_next = a0;
    if (head_vertical) begin
      step_error = !a1_good;
      step_line_end = a1_at_end;
      step_change = !a1_at_end;
      a0_next = a1[11:0];
    end else if (head_pass) begin
      step_error = !b2_inside;
      a0_next = b2;
    end else begin
      a0_next = position[11:0];
      if (position_over)
        step_error = 1'b1;
      if (head_final && !head_second && run_zero && !line_start)
        step_error = 1'b1;
      if (head_final && head_second && run_zero && !a0[11])
        step_error = 1'b1;
      step_line_end = head_final && head_second && position == {1'b0, LINE_END};
      step_change = head_final && position < {1'b0, LINE_END};
    end
  end

  // Band end on an end-of-band token
  // The decoder puts an end token found on EOFB 24 bits after the previous
  // token, and any other end token right after it. This tells EOFB inside a
  // line (a code error) from data that ends inside a line, and marks the
  // line before EOFB as the band's last even when the length or the bits
  // after EOFB are wrong. An end token at six or more zeros in the mode
  // context (head_eol_start) is a code error inside a line as well, whatever
  // its status, because those zeros can only begin an EOL.
  logic       eofb_here;
  logic       finish_good;
  logic [2:0] finish_error;

  assign eofb_here = head_offset == step_offset + 24'd24;
  assign finish_good = head_status == 2'd0 && !line_busy;

  always_comb begin
    finish_error = '0;
    if (line_busy && (eofb_here || head_eol_start || head_status == 2'd0))
      finish_error[0] = 1'b1;
    else if (head_status != 2'd0)
      finish_error[head_status - 2'd1] = 1'b1;
  end

  logic band_reset;
  logic line_reset;

  assign band_reset = finish || (state == STATE_ERROR && event_ready);
  assign line_reset = band_reset || state == STATE_LINE_END;

  assign head_pop = step || finish || (state == STATE_DRAIN && head_valid);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      a0 <= '0;
      line_start <= 1'b1;
      line_busy <= 1'b0;
      colour <= 1'b0;
      run_fresh <= 1'b1;
      line_pending <= 1'b0;
      tag_plane <= '0;
      tag_band <= '0;
      step_offset <= '0;
      error_set <= '0;
      check_left <= 1'b0;
      a0_before <= '0;
      fault <= 1'b0;
    end else begin
      error_set <= '0;

      case (state)
        STATE_IDLE: begin
          if (head_valid) begin
            state <= STATE_RUN;
            tag_plane <= band_plane;
            tag_band <= band_number;
          end
        end
        STATE_RUN: begin
          if (fault)
            state <= STATE_ERROR;
          else if (step_taken && step_line_end)
            state <= STATE_LINE_END;
          else if (finish)
            state <= STATE_IDLE;
        end
        STATE_LINE_END: begin
          state <= STATE_RUN;
        end
        STATE_ERROR: begin
          if (event_ready) begin
            state <= STATE_DRAIN;
            error_set[0] <= 1'b1;
          end
        end
        default: begin
          if (head_valid && head_end)
            state <= STATE_IDLE;
        end
      endcase

      if (finish)
        error_set <= finish_error;

      check_left <= step_taken && head_vertical && head_delta[2] && !line_start;
      fault <= state == STATE_RUN && !fault && (left_error || (step_taken && step_error));
      a0_before <= a0;

      // A held token is loaded again unchanged, which keeps the late step
      // signal off these 24 enables.
      if (in_run && !left_error && !head_end)
        step_offset <= head_offset;

      if (step_taken) begin
        a0 <= a0_next;
        line_busy <= 1'b1;
        if (head_vertical)
          colour <= !colour;
        if (!head_run_code || head_final)
          line_start <= 1'b0;
        if (head_run_code)
          run_fresh <= head_final;
      end

      if (line_reset) begin
        a0 <= '0;
        line_start <= 1'b1;
        line_busy <= 1'b0;
        colour <= 1'b0;
        run_fresh <= 1'b1;
      end

      if (state == STATE_LINE_END)
        line_pending <= 1'b1;
      else if (resolve || band_reset)
        line_pending <= 1'b0;
    end
  end

  assign restart = state == STATE_LINE_END;
  assign restart_offset = step_offset;

  // Events to the expander
  // The data register takes a0_next unless a line or band event is due, so
  // the late step signals reach only the valid bit. A pass sends its new a0
  // as well, so that the expander can write the words behind it. Without it
  // a line of passes leaves all 64 words to its line end, and the lane
  // misses the line bound by about 50 cycles.
  logic event_line;
  logic event_band;

  assign event_line = resolve;
  assign event_band = finish || (state == STATE_ERROR && event_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= (step_taken && (step_change || (head_pass && b2_inside))) || event_line || event_band;
  end

  always_ff @(posedge clk) begin
    if (event_line) begin
      event_kind <= EVENT_LINE;
      event_data <= {2'b00, head_end && (head_status == 2'd0 || eofb_here), tag_plane, tag_band};
    end else if (event_band) begin
      event_kind <= EVENT_BAND;
      event_data <= {2'b00, finish && finish_good, tag_plane, tag_band};
    end else begin
      event_kind <= head_pass ? EVENT_PASS : EVENT_CHANGE;
      event_data <= a0_next[10:0];
    end
  end

  // Current-line write buffer
  // Unused entries hold 2,048, so a line's last word carries its end entry.
  // The buffer itself drives the SRAM's data pins in its write cycle.
  logic [3:0][11:0] write_entry;
  logic [1:0]       write_count;
  logic             write_full;
  logic             write_select;
  logic [8:0]       write_addr;
  logic [8:0]       write_word;
  logic [11:0]      line_count;
  logic             cur_select;
  logic             change_valid;

  assign change_valid = event_valid && event_kind == EVENT_CHANGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= {4{LINE_END}};
      write_count <= '0;
      write_full <= 1'b0;
      write_select <= 1'b0;
      write_addr <= '0;
      write_word <= '0;
      line_count <= '0;
      cur_select <= 1'b0;
    end else begin
      if (write_full) begin
        write_full <= 1'b0;
        write_entry[3:1] <= {3{LINE_END}};
        write_entry[0] <= change_valid ? {1'b0, event_data} : LINE_END;
        write_count <= {1'b0, change_valid};
      end else if (change_valid) begin
        write_entry[write_count] <= {1'b0, event_data};
        write_count <= write_count + 2'd1;
        if (write_count == 2'd3) begin
          write_full <= 1'b1;
          write_select <= cur_select;
          write_addr <= write_word;
          write_word <= write_word + 9'd1;
        end
      end

      if (change_valid)
        line_count <= line_count + 12'd1;

      if (state == STATE_LINE_END) begin
        if (write_count != 2'd0) begin
          write_full <= 1'b1;
          write_select <= cur_select;
          write_addr <= write_word;
          write_count <= '0;
        end
        write_word <= '0;
        line_count <= '0;
        cur_select <= !cur_select;
      end

      if (band_reset) begin
        write_entry <= {4{LINE_END}};
        write_count <= '0;
        write_word <= '0;
        line_count <= '0;
      end
    end
  end

  assign ram_din = {4'b0000, write_entry[3], 4'b0000, write_entry[2],
                    4'b0000, write_entry[1], 4'b0000, write_entry[0]};

  // Reference reads
  // Words past the reference line's last word are not read. They enter the
  // read pipeline as all 2,048, so b1 and b2 default to the line end.
  logic       ref_select;
  logic [9:0] ref_words;
  logic [9:0] read_word;
  logic [2:0] fifo_count;
  logic       read_issue;
  logic       read_real;
  logic       read_stage1;
  logic       read_stage1_virtual;
  logic       read_stage2;
  logic       read_stage2_virtual;
  logic [2:0] committed;

  assign ref_select = !cur_select;
  assign committed = fifo_count + {2'b00, read_stage1} + {2'b00, read_stage2};
  assign read_issue = state == STATE_RUN && committed < 3'd4 &&
                      !(write_full && write_select == ref_select);
  assign read_real = read_issue && read_word < ref_words;

  for (genvar s = 0; s < 2; s++) begin : g_ram
    logic write_here;
    logic read_here;

    assign write_here = write_full && write_select == s[0];
    assign read_here = read_real && ref_select == s[0];
    assign ram_men[s] = write_here || read_here;
    assign ram_wen[s] = write_here;
    assign ram_ren[s] = read_here;
    assign ram_addr[s] = write_here ? write_addr : read_word[8:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_words <= '0;
      read_word <= '0;
      read_stage1 <= 1'b0;
      read_stage1_virtual <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage2_virtual <= 1'b0;
    end else if (line_reset) begin
      read_word <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      if (state == STATE_LINE_END)
        ref_words <= 10'((line_count + 12'd3) >> 2);
      else
        ref_words <= '0;
    end else begin
      read_stage1 <= read_issue;
      read_stage1_virtual <= !read_real;
      read_stage2 <= read_stage1;
      read_stage2_virtual <= read_stage1_virtual;
      if (read_issue)
        read_word <= read_word + 10'd1;
    end
  end

  // Reference word FIFO
  logic [3:0][47:0] fifo_word;
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic [47:0]      arrival;
  logic [47:0]      fifo_out;
  logic             fifo_pop;
  logic             fifo_ready;

  for (genvar e = 0; e < 4; e++) begin : g_arrival
    assign arrival[12 * e +: 12] = read_stage2_virtual ? LINE_END : ram_dout[ref_select][16 * e +: 12];
  end

  assign fifo_out = fifo_word[fifo_head];
  assign fifo_ready = fifo_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else if (line_reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (read_stage2)
        fifo_tail <= fifo_tail + 2'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + {2'b00, read_stage2} - {2'b00, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage2)
      fifo_word[fifo_tail] <= arrival;
  end

  // Head copies for the picks
  // The picks of the next window's last entries read the FIFO word through
  // their own copies of the head, kept like the drop copies below. With one
  // head, its select fan-out to all 48 bits took eight buffers ahead of the
  // b1 compare, the slowest path once the drop decision had its copies.
  logic [2:0][1:0] pick_head;

  for (genvar p = 0; p < 3; p++) begin : g_pick_head
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pick_head[p] <= '0;
      else if (line_reset)
        pick_head[p] <= '0;
      else if (fifo_pop)
        pick_head[p] <= pick_head[p] + 2'd1;
    end
  end

  // Window refill
  // A word leaves the window once all its entries are at or left of a0. We
  // register that decision, so a0 does not reach the 96 window enables. A
  // vertical or pass step predicts it from the picked entry, whose target is
  // compared with entries 3 and 7 beforehand, which keeps one word per cycle.
  // After a run the drop comes a cycle late, which is safe because a0 never
  // moves left within a line.
  // The decision feeds the FIFO pop, the window's 96 enables, each of the
  // three picks of the next window's last entries, and the place of the last
  // even entry with the fill that the flags read. A single register drove
  // them through twelve fan-out buffers ahead of the b1 and b2 compares, the
  // chip's slowest path. Each of these six loads therefore has its own copy
  // of the register, loaded with the same next state from its own value, and
  // each copy is kept, so that synthesis does not merge them into one.
  localparam int DROP_FIFO = 0;
  localparam int DROP_WINDOW = 1;
  localparam int DROP_PICK = 2;
  localparam int DROP_PLACE = 5;
  localparam int DROP_COPIES = 6;

  logic [DROP_COPIES-1:0] drop_copy;
  logic [DROP_COPIES-1:0] load_low_copy;
  logic       drop_word;
  logic [4:0] reach_low;
  logic [2:0] reach_high;
  logic       step_vertical;
  logic       step_pass;
  logic       past_low;
  logic       past_high;

  for (genvar i = 0; i < 5; i++) begin : g_reach_low
    assign reach_low[i] = target[i] >= {1'b0, window[3]};
  end

  for (genvar i = 0; i < 3; i++) begin : g_reach_high
    assign reach_high[i] = target[i + 4] >= {1'b0, window[7]};
  end

  for (genvar c = 0; c < DROP_COPIES; c++) begin : g_load_low
    assign load_low_copy[c] = !window_valid[0] || (drop_copy[c] && !window_valid[1]);
  end

  assign drop_word = drop_copy[DROP_FIFO];
  assign fifo_pop = fifo_ready && (!window_valid[1] || drop_word);

  // Entry 5 or later as b1 implies entry 3 at or left of a0 already
  assign step_vertical = step_taken && head_vertical;
  assign step_pass = step_taken && head_pass;
  assign past_low = !greater[3] ||
                    (step_vertical && |(b1_pick[4:0] & reach_low)) ||
                    (step_pass && |b2_pick[7:3]);
  assign past_high = !greater[7] ||
                     (step_vertical && |(b1_pick[6:4] & reach_high)) ||
                     (step_vertical && !head_delta[2] && b1_pick[7]) ||
                     (step_pass && b2_pick[7]);

  for (genvar c = 0; c < DROP_COPIES; c++) begin : g_drop
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        drop_copy[c] <= 1'b0;
      else if (line_reset || load_low_copy[c])
        drop_copy[c] <= 1'b0;
      else if (drop_copy[c])
        drop_copy[c] <= past_high;
      else
        drop_copy[c] <= window_valid[0] && past_low;
    end
  end

  // Next window
  // Every input here is a register, so the next window and its fill are
  // known early in the cycle.
  // The window takes its copy of the drop decision. The flags below read
  // the next fill from the copy of the place term (fill_place), which is
  // the same value.
  logic [7:0][11:0] window_next;
  logic [1:0]       fill_next;
  logic [1:0]       fill_place;

  function automatic logic [1:0] next_fill(input logic [1:0] valid, input logic low, input logic drop,
                                           input logic ready);
    logic [1:0] fill;
    fill = valid;
    if (low)
      fill[0] = ready;
    else if (drop || !valid[1])
      fill[1] = ready;
    return fill;
  endfunction

  assign fill_next = next_fill(window_valid, load_low_copy[DROP_WINDOW], drop_copy[DROP_WINDOW], fifo_ready);
  assign fill_place = next_fill(window_valid, load_low_copy[DROP_PLACE], drop_copy[DROP_PLACE], fifo_ready);

  always_comb begin
    window_next = window;
    if (load_low_copy[DROP_WINDOW]) begin
      window_next[3:0] = fifo_out;
    end else if (drop_copy[DROP_WINDOW]) begin
      window_next[3:0] = window[7:4];
      window_next[7:4] = fifo_out;
    end else if (!window_valid[1]) begin
      window_next[7:4] = fifo_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_valid <= '0;
    else if (line_reset)
      window_valid <= '0;
    else
      window_valid <= fill_next;
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // Readiness for the next cycle
  // b1 is found when the last entry of b1's parity in the window lies right
  // of a0, and b2 when the last entry of that parity with an entry after it
  // does. We take those entries from the next window and compare them with
  // every a0 that this cycle's step can produce, then pick with the step.
  // The reference line rises strictly and only its padding repeats 2,048,
  // so after a pass (b2 below 2,048) the entry positions alone decide.
  // We pick these entries straight from the FIFO word, the high word or the
  // low word, because going through window_next puts three muxes in front
  // of the compares.
  logic [2:0]  take_fifo;
  logic [2:0]  take_high;
  logic [11:0] last_even;
  logic [11:0] last_odd;
  logic [11:0] before_last_odd;
  logic [11:0] hold_b1_entry;
  logic [11:0] hold_b2_entry;
  logic        line_start_next;

  // Each pick reads its own copy of the drop decision: bit 0 picks the last
  // even entry, bit 1 the last odd entry and bit 2 the odd entry before it.
  for (genvar p = 0; p < 3; p++) begin : g_take
    assign take_fifo[p] = load_low_copy[DROP_PICK + p] ||
                          ((drop_copy[DROP_PICK + p] || !window_valid[1]) && fifo_ready);
    assign take_high[p] = !load_low_copy[DROP_PICK + p] && window_valid[1];
  end

  function automatic logic [11:0] next_last(input logic [11:0] fifo_entry, input logic [11:0] high_entry,
                                            input logic [11:0] low_entry, input logic from_fifo,
                                            input logic from_high);
    if (from_fifo)
      return fifo_entry;
    else if (from_high)
      return high_entry;
    else
      return low_entry;
  endfunction

  assign last_even = next_last(fifo_word[pick_head[0]][24 +: 12], window[6], window[2], take_fifo[0], take_high[0]);
  assign last_odd = next_last(fifo_word[pick_head[1]][36 +: 12], window[7], window[3], take_fifo[1], take_high[1]);
  assign before_last_odd = next_last(fifo_word[pick_head[2]][12 +: 12], window[5], window[1], take_fifo[2],
                                     take_high[2]);
  assign hold_b1_entry = colour ? last_odd : last_even;
  assign hold_b2_entry = colour ? before_last_odd : last_even;

  // No step
  logic hold_b1;
  logic hold_b2;

  assign hold_b1 = hold_b1_entry > a0;
  assign hold_b2 = hold_b2_entry > a0;

  // Run step
  // The entry lies right of a0 plus the run when entry - a0 - run - 1 is not
  // negative. We add the three terms in carry-save form, so a0 and the run
  // pass one full adder and a single carry chain rather than two adders.
  function automatic logic right_of_run(input logic [11:0] entry, input logic [11:0] start,
                                        input logic [11:0] run);
    logic [13:0] term_entry;
    logic [13:0] term_start;
    logic [13:0] term_run;
    logic [13:0] sum_bits;
    logic [13:0] carry_bits;
    logic [13:0] total;
    term_entry = {2'b00, entry};
    term_start = ~{2'b00, start};
    term_run = ~{2'b00, run};
    sum_bits = term_entry ^ term_start ^ term_run;
    carry_bits = (term_entry & term_start) | (term_entry & term_run) | (term_start & term_run);
    total = sum_bits + {carry_bits[12:0], 1'b1};
    return !total[13];
  endfunction

  logic run_b1;
  logic run_b2;

  assign run_b1 = right_of_run(hold_b1_entry, a0, head_run);
  assign run_b2 = right_of_run(hold_b2_entry, a0, head_run);

  // Vertical step from b1 at entry k
  // The colour flips, so the flags look at the parity other than k's.
  logic [7:0] vertical_b1;
  logic [7:0] vertical_b2;

  for (genvar k = 0; k < 8; k++) begin : g_vertical_ready
    if (k % 2 == 0) begin : g_even
      assign vertical_b1[k] = last_odd > target[k][11:0];
      assign vertical_b2[k] = before_last_odd > target[k][11:0];
    end else begin : g_odd
      assign vertical_b1[k] = last_even > target[k][11:0];
      assign vertical_b2[k] = vertical_b1[k];
    end
  end

  // Pass step to b2 at entry m
  // Entry positions count from the present window, so a dropped word moves
  // the next window's entries up by four.
  logic [3:0] last_even_place;
  logic [7:0] pass_b1;
  logic [7:0] pass_b2;

  assign last_even_place = 4'd2 + (fill_place[1] ? 4'd4 : 4'd0) + (drop_copy[DROP_PLACE] ? 4'd4 : 4'd0);

  for (genvar m = 0; m < 8; m++) begin : g_pass_ready
    if (m % 2 == 0) begin : g_even
      assign pass_b1[m] = last_even_place + 4'd1 > 4'(m);
      assign pass_b2[m] = last_even_place - 4'd1 > 4'(m);
    end else begin : g_odd
      assign pass_b1[m] = last_even_place > 4'(m);
      assign pass_b2[m] = pass_b1[m];
    end
  end

  logic cover_b1;
  logic cover_b2;

  always_comb begin
    line_start_next = line_start;
    cover_b1 = hold_b1;
    cover_b2 = hold_b2;
    if (step_taken && head_vertical) begin
      line_start_next = 1'b0;
      cover_b1 = |(b1_pick & vertical_b1);
      cover_b2 = |(b1_pick & vertical_b2);
    end else if (step_taken && head_pass) begin
      line_start_next = 1'b0;
      cover_b1 = |(b2_pick & pass_b1);
      cover_b2 = |(b2_pick & pass_b2);
    end else if (step_taken) begin
      line_start_next = line_start && !head_final;
      cover_b1 = run_b1;
      cover_b2 = run_b2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_ready <= 1'b0;
      b2_ready <= 1'b0;
    end else if (line_reset) begin
      b1_ready <= 1'b0;
      b2_ready <= 1'b0;
    end else begin
      b1_ready <= fill_place != 2'b00 && (line_start_next || cover_b1);
      b2_ready <= fill_place != 2'b00 && (line_start_next || cover_b2);
    end
  end

  assign busy = state != STATE_IDLE || head_valid || event_valid || write_full;

endmodule
