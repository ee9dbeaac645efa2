// Raster expander of one decode lane
//
// The expander turns the engine's change events into 32-pixel words of a line
// slot in the raster SRAM. It applies one change or pass per cycle to the
// word being built and writes that word when an event lands in a later word.
// Words that hold no change are queued as fill ranges and written in the
// cycles the port is free, so a line takes about max(events, 64) cycles. A
// line's descriptor may leave while its own fills are still queued, and the
// fills then take the port ahead of the next line's words whenever the
// merger's reads of that slot come close to them. A band-end marker follows
// the band's lines.
module raster_expander (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        event_valid,
  input  logic [1:0]  event_kind,
  input  logic [10:0] event_data,
  output logic        event_ready,

  output logic        raster_men,
  output logic [7:0]  raster_addr,
  output logic [31:0] raster_din,

  output logic        line_valid,
  output logic        line_marker,
  output logic [1:0]  line_plane,
  output logic [5:0]  line_band,
  output logic [9:0]  line_number,
  output logic        line_last,
  output logic [1:0]  line_slot,
  input  logic        line_pop,

  input  logic        read_men,
  input  logic [7:0]  read_addr,

  output logic        busy,
  output logic        staging_busy
);

  localparam logic [1:0] EVENT_CHANGE = 2'd0;
  localparam logic [1:0] EVENT_LINE = 2'd1;
  localparam logic [1:0] EVENT_PASS = 2'd3;

  // Event FIFO
  // The head entry has its own register, loaded from the FIFO or straight
  // from the input, so the event decode starts at a flop and not at an
  // eight-way read. event_ready leaves room for the event in the engine's
  // output register and the one that the engine may step in the same cycle.
  logic [7:0][12:0] event_entry;
  logic [2:0]       event_head;
  logic [2:0]       event_tail;
  logic [3:0]       event_count;
  logic             head_valid;
  logic [1:0]       head_kind;
  logic [10:0]      head_data;
  logic             event_pop;
  logic             head_load;
  logic             head_bypass;
  logic             event_push;
  logic [12:0]      head_next;

  assign event_ready = event_count <= 4'd6;
  assign head_load = !head_valid || event_pop;
  assign head_bypass = head_load && event_count == 4'd0;
  assign event_push = event_valid && !head_bypass;
  assign head_next = head_bypass ? {event_kind, event_data} : event_entry[event_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (event_push)
        event_tail <= event_tail + 3'd1;
      if (head_load && !head_bypass)
        event_head <= event_head + 3'd1;
      event_count <= event_count + {3'b000, event_push} - {3'b000, head_load && !head_bypass};
      if (head_load)
        head_valid <= !head_bypass || event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_push)
      event_entry[event_tail] <= {event_kind, event_data};
    if (head_load) begin
      {head_kind, head_data} <= head_next;
    end
  end

  // Line being built
  logic        line_open;
  logic [5:0]  word;
  logic [31:0] pixels;
  logic        colour;
  logic [1:0]  slot;
  logic [1:0]  next_slot;
  logic [2:0]  slots_used;
  logic [9:0]  line_count;

  // Fill queue, sixteen entries in a ring
  // Each long jump leaves a range, and none of them drains while the jumps
  // take every port cycle. Sixteen entries, with the event FIFO in front,
  // keep a line that ends in 25 jumps of 64 pixels inside its overhead, and
  // the fills drain in the next line's free port cycles.
  localparam int FILL_DEPTH = 16;
  localparam int FILL_BITS = $clog2(FILL_DEPTH);

  logic                       fill_any;
  logic                       fill_full;
  logic [FILL_BITS-1:0]       fill_head;
  logic [FILL_BITS-1:0]       fill_tail;
  logic [FILL_BITS:0]         fill_count;
  logic [FILL_DEPTH-1:0][1:0] fill_slot;
  logic [FILL_DEPTH-1:0][6:0] fill_from;
  logic [FILL_DEPTH-1:0][5:0] fill_to;
  logic [FILL_DEPTH-1:0]      fill_colour;
  logic [FILL_DEPTH-1:0]      fill_line;
  logic [1:0]      fill_plane;
  logic [5:0]      fill_band;
  logic [9:0]      fill_number;

  // Descriptor FIFO
  logic [7:0][21:0] line_entry;
  logic [2:0]       line_head;
  logic [2:0]       line_tail;
  logic [3:0]       line_count_queued;
  logic [3:0]       line_held;
  logic             line_room;
  logic             line_push;
  logic [21:0]      line_push_entry;
  logic             line_staged;
  logic [21:0]      line_stage_entry;
  logic             line_taken;
  logic             line_popped;

  // Apply events
  logic [5:0]  change_word;
  logic [31:0] change_mask;
  logic        same_word;
  logic        next_word;
  logic        slot_ready;
  logic [1:0]  line_slot_now;
  logic        apply;
  logic        apply_write;
  logic        fill_push;
  logic        fill_push_line;
  logic        band_end;
  logic        band_end_partial;
  logic        fill_urgent;

  assign change_word = head_data[10:5];
  assign change_mask = 32'hffff_ffff >> head_data[4:0];
  // Word match, registered with the head
  // The word that the next head meets is the current one, the current
  // head's word after a move, or zero after a line or band end. We compare
  // both possible heads, the FIFO entry and the input, with all three and
  // pick late, so that neither the decode below nor the pop sits in front
  // of a compare.
  logic [5:0] entry_word;
  logic [5:0] input_word;
  logic [5:0] word_after;
  logic [5:0] change_after;
  logic [2:0] entry_same;
  logic [2:0] entry_next;
  logic [2:0] input_same;
  logic [2:0] input_next;
  logic       word_moves;
  logic       word_clears;
  logic       same_entry;
  logic       next_entry;
  logic       same_input;
  logic       next_input;

  assign entry_word = event_entry[event_head][10:5];
  assign input_word = event_data[10:5];
  assign word_after = word + 6'd1;
  assign change_after = change_word + 6'd1;

  assign entry_same = {entry_word == 6'd0, entry_word == change_word, entry_word == word};
  assign entry_next = {entry_word == 6'd1, entry_word == change_after, entry_word == word_after};
  assign input_same = {input_word == 6'd0, input_word == change_word, input_word == word};
  assign input_next = {input_word == 6'd1, input_word == change_after, input_word == word_after};

  assign word_clears = fill_push_line || band_end;
  assign word_moves = apply && (head_kind == EVENT_CHANGE || head_kind == EVENT_PASS) && !same_word;

  always_comb begin
    if (word_clears) begin
      same_entry = entry_same[2];
      next_entry = entry_next[2];
      same_input = input_same[2];
      next_input = input_next[2];
    end else if (word_moves) begin
      same_entry = entry_same[1];
      next_entry = entry_next[1];
      same_input = input_same[1];
      next_input = input_next[1];
    end else begin
      same_entry = entry_same[0];
      next_entry = entry_next[0];
      same_input = input_same[0];
      next_input = input_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      same_word <= head_bypass ? same_input : same_entry;
      next_word <= head_bypass ? next_input : next_entry;
    end
  end

  assign slot_ready = line_open || slots_used != 3'd4;
  assign line_slot_now = line_open ? slot : next_slot;

  always_comb begin
    apply = 1'b0;
    apply_write = 1'b0;
    fill_push = 1'b0;
    fill_push_line = 1'b0;
    band_end = 1'b0;
    if (head_valid) begin
      if (head_kind == EVENT_CHANGE || head_kind == EVENT_PASS) begin
        apply = slot_ready && (same_word || !fill_urgent && (next_word || !fill_full));
        apply_write = apply && !same_word;
        fill_push = apply && !same_word && !next_word;
      end else if (head_kind == EVENT_LINE) begin
        apply = slot_ready && !fill_full && !fill_urgent;
        apply_write = apply;
        fill_push = apply;
        fill_push_line = apply;
      end else begin
        // The fill queue must be empty so that the marker follows every
        // line of the band and no fill of a dropped line is still pending.
        apply = !fill_any && line_room;
        band_end = apply;
      end
    end
  end

  assign event_pop = apply;
  assign band_end_partial = band_end && line_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      word <= '0;
      pixels <= '0;
      colour <= 1'b0;
      slot <= '0;
      next_slot <= '0;
      slots_used <= '0;
      line_count <= '0;
    end else begin
      if (apply && !line_open && head_kind != 2'd2) begin
        slot <= next_slot;
        next_slot <= next_slot + 2'd1;
      end

      if (apply && head_kind == EVENT_CHANGE) begin
        line_open <= 1'b1;
        colour <= !colour;
        if (same_word) begin
          pixels <= pixels ^ change_mask;
        end else begin
          pixels <= {32{colour}} ^ change_mask;
          word <= change_word;
        end
      end

      // A pass only moves the build to a later word, in the same colour
      if (apply && head_kind == EVENT_PASS) begin
        line_open <= 1'b1;
        if (!same_word) begin
          pixels <= {32{colour}};
          word <= change_word;
        end
      end

      if (fill_push_line) begin
        line_open <= 1'b0;
        word <= '0;
        pixels <= '0;
        colour <= 1'b0;
        line_count <= line_count + 10'd1;
      end

      if (band_end) begin
        line_open <= 1'b0;
        word <= '0;
        pixels <= '0;
        colour <= 1'b0;
        line_count <= '0;
      end

      // Slots are taken in ring order. A dropped line gives its slot back,
      // which is the newest one, so the slots in use stay contiguous.
      if (band_end_partial)
        next_slot <= next_slot - 2'd1;

      slots_used <= slots_used
                    + {2'b00, apply && !line_open && head_kind != 2'd2}
                    - {2'b00, line_popped}
                    - {2'b00, band_end_partial};
    end
  end

  // Fill queue and port
  // A push goes to the tail and a pop moves the head, so neither waits for
  // the other. A push never meets a full queue, so the tail differs from the
  // head whenever a push comes, and a push and a fill write never touch the
  // same entry.
  logic       fill_empty;
  logic       fill_write;
  logic       fill_done;
  logic       fill_pop;
  logic [1:0] fill_slot_head;
  logic [6:0] fill_from_head;
  logic [5:0] fill_to_head;
  logic       fill_colour_head;
  logic       fill_line_head;
  logic [2:0] lines_ended;
  logic       head_ended;
  logic       head_released;
  logic       line_release;

  assign fill_slot_head = fill_slot[fill_head];
  assign fill_from_head = fill_from[fill_head];
  assign fill_to_head = fill_to[fill_head];
  assign fill_colour_head = fill_colour[fill_head];
  assign fill_line_head = fill_line[fill_head];

  // Early release
  // The head range belongs to the oldest line that is not filled, and that
  // line has ended once any line range is queued. Its descriptor may leave as
  // soon as words 0 and 1 are written, because the merger reads those two
  // back to back and the read priority below cannot act on them in time.
  assign head_ended = lines_ended != 3'd0;
  assign line_release = head_ended && !head_released && line_room && fill_from_head[6:1] != 6'd0;

  assign fill_empty = fill_from_head > {1'b0, fill_to_head};
  assign fill_write = fill_any && !fill_empty && !apply_write;
  assign fill_done = fill_any && fill_empty && (head_released || line_release);
  assign fill_pop = fill_done || (fill_write && !fill_line_head && fill_from_head[5:0] == fill_to_head);

  logic [FILL_BITS:0] fill_count_next;
  logic [6:0]         fill_from_next;

  assign fill_count_next = fill_count + (FILL_BITS+1)'(fill_push) - (FILL_BITS+1)'(fill_pop);
  assign fill_from_next = fill_from_head + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_any <= 1'b0;
      fill_full <= 1'b0;
      fill_head <= '0;
      fill_tail <= '0;
      fill_count <= '0;
    end else begin
      if (fill_pop)
        fill_head <= fill_head == FILL_BITS'(FILL_DEPTH - 1) ? '0 : fill_head + FILL_BITS'(1);
      if (fill_push)
        fill_tail <= fill_tail == FILL_BITS'(FILL_DEPTH - 1) ? '0 : fill_tail + FILL_BITS'(1);
      fill_count <= fill_count_next;
      fill_any <= fill_count_next != '0;
      fill_full <= fill_count_next == (FILL_BITS+1)'(FILL_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FILL_DEPTH; entry++) begin
      if (fill_push && fill_tail == FILL_BITS'(entry)) begin
        fill_slot[entry] <= line_slot_now;
        fill_from[entry] <= {1'b0, word} + 7'd1;
        fill_to[entry] <= fill_push_line ? 6'd63 : change_word - 6'd1;
        fill_colour[entry] <= colour;
        fill_line[entry] <= fill_push_line;
      end else if (fill_write && fill_head == FILL_BITS'(entry)) begin
        fill_from[entry] <= fill_from_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_ended <= '0;
      head_released <= 1'b0;
    end else begin
      lines_ended <= lines_ended + {2'b00, fill_push_line} - {2'b00, fill_done};
      if (fill_done)
        head_released <= 1'b0;
      else if (line_release)
        head_released <= 1'b1;
    end
  end

  // Read priority
  // We keep the merger's latest read of this lane's raster SRAM. A read
  // issued in cycle n is on port B in cycle n+1 and in read_word from cycle
  // n+2, so fill_urgent acts in cycle n+3 and a fill decided then is seen
  // by reads issued from cycle n+5. Words 2 and up are read at least four
  // cycles apart, so fills that take the port from a read two words below
  // the lowest pending word always stay ahead of the reads.
  localparam logic [6:0] READ_MARGIN = 7'd2;

  logic       read_seen;
  logic [7:0] read_word;
  logic       read_close;
  logic       release_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_seen <= 1'b0;
    else if (read_men)
      read_seen <= 1'b1;
    else if (line_taken)
      read_seen <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_men)
      read_word <= read_addr;
  end

  assign read_close = head_released && fill_any && !fill_empty && read_seen && read_word[7:6] == fill_slot_head
                      && {1'b0, read_word[5:0]} + READ_MARGIN >= fill_from_head;
  assign release_close = head_ended && !head_released && fill_from_head[6:1] == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill_urgent <= 1'b0;
    else
      fill_urgent <= read_close || release_close;
  end

  // Descriptor fields of the head line
  // A band end waits for an empty queue, so every queued range belongs to one
  // band and we keep its plane and band once. Lines leave the queue in order,
  // so the head line's number is the count of lines already filled. The last
  // flag is kept by slot, since a released line's head range may be an
  // earlier range of that line and not its line range.
  logic [3:0] slot_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill_number <= '0;
    else if (band_end)
      fill_number <= '0;
    else if (fill_done)
      fill_number <= fill_number + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (fill_push_line) begin
      fill_plane <= head_data[7:6];
      fill_band <= head_data[5:0];
      slot_last[line_slot_now] <= head_data[8];
    end
  end

  // Raster port
  // The word to write is staged a cycle before it reaches the port
  // registers, which sit at the SRAM's pins, away from the apply decision.
  // Address and data are loaded in every cycle, and only the enable says
  // whether they are written.
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= apply_write || fill_write;
  end

  always_ff @(posedge clk) begin
    if (apply_write) begin
      write_addr <= {line_slot_now, word};
      write_data <= pixels;
    end else begin
      write_addr <= {fill_slot_head, fill_from_head[5:0]};
      write_data <= {32{fill_colour_head}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_men <= 1'b0;
      raster_addr <= '0;
      raster_din <= '0;
    end else begin
      raster_men <= write_valid;
      raster_addr <= write_addr;
      raster_din <= write_data;
    end
  end

  // Descriptors
  // A descriptor or marker waits a cycle in the staging register before it
  // enters the FIFO, to keep the push decision off the FIFO's write enables.
  // line_held counts the staged entry too, so room is never promised twice.
  assign line_room = line_held != 4'd8;
  assign line_push = line_release || band_end;
  assign line_push_entry = band_end ?
                           {1'b1, head_data[7:6], head_data[5:0], line_count, 1'b0, 2'b00} :
                           {1'b0, fill_plane, fill_band, fill_number, slot_last[fill_slot_head], fill_slot_head};
  assign line_taken = line_pop && line_valid;
  assign line_popped = line_taken && !line_marker;
  assign line_valid = line_count_queued != 4'd0;
  assign {line_marker, line_plane, line_band, line_number, line_last, line_slot} = line_entry[line_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line_staged <= 1'b0;
    else
      line_staged <= line_push;
  end

  always_ff @(posedge clk) begin
    line_stage_entry <= line_push_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_head <= '0;
      line_tail <= '0;
      line_count_queued <= '0;
      line_held <= '0;
    end else begin
      if (line_staged)
        line_tail <= line_tail + 3'd1;
      if (line_taken)
        line_head <= line_head + 3'd1;
      line_count_queued <= line_count_queued + {3'b000, line_staged} - {3'b000, line_taken};
      line_held <= line_held + {3'b000, line_push} - {3'b000, line_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (line_staged)
      line_entry[line_tail] <= line_stage_entry;
  end

  // Clock request
  // The lane registers staging_busy before its clock gate, so it reaches the
  // gate a cycle late. A staging register must therefore be set only in a
  // cycle in which busy or staging_busy is already true.
  assign busy = head_valid || line_open || fill_any || line_valid;
  assign staging_busy = line_staged || write_valid || raster_men;

endmodule
