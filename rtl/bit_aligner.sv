// Bit aligner of a decode lane
//
// We keep a band's MMR words in an eight-word ring and decode from a 64-bit
// window whose top bit is the bit at `position`. Each cycle the decoder takes
// one code of up to 16 bits off the top, and the next ring word is merged in
// below the valid bits whenever 32 or fewer remain. The ring keeps at least
// 128 bits behind `position`, so a restart can go back that far: it empties
// the window and merges the words again from the restart offset.
module bit_aligner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  input  logic        stream_last,
  input  logic [1:0]  stream_pad,
  output logic        stream_ready,

  input  logic        take_header,
  input  logic        band_open,
  input  logic        accept_words,
  input  logic        drain,
  output logic        header_taken,

  input  logic        restart,
  input  logic [23:0] restart_offset,

  input  logic [16:1] consume,
  input  logic        consume_none,
  output logic [23:0] window,
  output logic [24:1] window_have,
  output logic        window_tail,
  output logic [23:0] position,

  output logic        length_known,
  output logic        length_match,
  output logic        last_popped,
  output logic [23:0] last_one
);

  logic [7:0][31:0] ring;
  logic [63:0] held;
  logic [4:0]  removed;
  logic [63:0] bits;
  logic [6:0]  merge_shift;
  logic [18:0] read_word;
  logic [18:0] stored_words;
  logic [18:0] popped_words;
  logic [31:0] length_bytes;
  logic [23:0] limit;
  logic [19:0] limit_end;
  logic        lengths_equal;

  // Ring reads are AND-OR selects rather than indexed reads. Synthesis
  // shares indexed reads that are never used in the same cycle, and that
  // put the restart select in front of the merge read.
  function automatic logic [31:0] ring_word(input logic [7:0][31:0] words, input logic [2:0] index);
    logic [31:0] word;
    word = 32'd0;
    for (int slot = 0; slot < 8; slot++)
      word = word | ((index == 3'(slot)) ? words[slot] : 32'd0);
    return word;
  endfunction

  // Staged left shift, which synthesis does not share with the other
  // shifters either.
  function automatic logic [63:0] shift_up(input logic [63:0] value, input logic [4:0] amount);
    logic [63:0] shifted;
    shifted = value;
    for (int stage = 0; stage < 5; stage++) begin
      if (amount[stage])
        shifted = shifted << (1 << stage);
    end
    return shifted;
  endfunction

  // Stream intake
  // Stored words run at most nine ahead of the position's word, so the
  // distance is taken from the low four bits of both counters.
  logic [3:0]  words_ahead;
  logic        room;
  logic        pop;
  logic        word_pop;
  logic        store;

  assign words_ahead = stored_words[3:0] - position[8:5];
  assign room = words_ahead < 4'd4;
  assign length_match = last_popped & lengths_equal;

  always_comb begin
    stream_ready = take_header;
    if (accept_words && !last_popped) begin
      if (drain)
        stream_ready = !length_known;
      else
        stream_ready = room;
    end
  end

  assign pop = stream_valid & stream_ready;
  assign header_taken = pop & take_header;
  assign word_pop = pop & !take_header;
  assign store = word_pop & !drain;

  // Real MMR length at the last word
  // The length for each pad value comes from the registered word count
  // alone, and the pad only picks one at the end. A word pop always has at
  // least one byte, so the length is never negative here.
  logic [18:0] popped_next;
  logic [20:0] pad_bytes [4];
  logic [23:0] pad_limit [4];
  logic [3:0]  pad_below;
  logic [3:0]  pad_equal;
  logic [23:0] final_limit;
  logic        final_below;
  logic        final_equal;
  logic        header_equal;

  assign popped_next = popped_words + 19'd1;

  always_comb begin
    for (int pad = 0; pad < 4; pad++) begin
      pad_bytes[pad] = 21'({popped_next, 2'b00} - 21'(pad));
      pad_limit[pad] = {pad_bytes[pad], 3'b000};
      pad_below[pad] = pad_limit[pad] < limit;
      pad_equal[pad] = {11'd0, pad_bytes[pad]} == length_bytes;
    end
  end

  assign final_limit = pad_limit[stream_pad];
  assign final_below = pad_below[stream_pad];
  assign final_equal = pad_equal[stream_pad];
  assign header_equal = stream_pad == 2'd0 && stream_data == 32'd0;

  // Header limit
  logic [23:0] header_limit;
  logic [19:0] header_end;

  assign header_limit = (stream_data[31:21] != 11'd0) ? 24'hFF_FFFF : {stream_data[20:0], 3'b000};
  assign header_end = (stream_data[31:21] != 11'd0) ? 20'h8_0000 : {1'b0, stream_data[20:2]} + {19'd0, stream_data[1:0] != 2'd0};

  // Last 1 bit below byte N
  logic [32:0] bytes_left;
  logic [31:0] counted_data;
  logic [4:0]  one_offset;

  assign bytes_left = {1'b0, length_bytes} - {12'd0, popped_words, 2'b00};

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (!bytes_left[32] && bytes_left > 33'(byte_index))
        counted_data[31 - 8 * byte_index -: 8] = stream_data[31 - 8 * byte_index -: 8];
      else
        counted_data[31 - 8 * byte_index -: 8] = 8'd0;
    end
  end

  // Lowest 1 bit of the word
  logic [31:0] lower_ones;
  logic [31:0] lowest_one;
  logic [31:0] offset_column;

  always_comb begin
    lower_ones[0] = 1'b0;
    for (int bit_index = 1; bit_index < 32; bit_index++)
      lower_ones[bit_index] = |(counted_data & ((32'd1 << bit_index) - 32'd1));
    lowest_one = counted_data & ~lower_ones;
    for (int offset_bit = 0; offset_bit < 5; offset_bit++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++)
        offset_column[bit_index] = lowest_one[bit_index] && ((31 - bit_index) & (1 << offset_bit)) != 0;
      one_offset[offset_bit] = |offset_column;
    end
  end

  // Merge of the next word
  // We keep the bit count plus 31 (`merge_shift`, 0 to 95), which is the
  // right shift that puts the next ring word just below the valid bits, so
  // no adder sits in front of the shifters.
  // Bits beyond the bit count are kept at zero in `held`, so a merge is a
  // plain OR. The decoder never reads bits beyond the count, so the next
  // window takes the ring word below the valid bits in every cycle and only
  // `held` waits for the merge decision. The read word is at most nine words
  // behind the stored words, so the low four bits of both tell whether it is
  // stored.
  // The read word never passes `limit_end`, the first word at or beyond the
  // limit, so equal compares replace the ordered ones here. The window takes
  // the ring word unmasked, because bits beyond the count are never read,
  // which keeps the limit compare off the window path.
  logic               limit_partial;
  logic               tail;
  logic [3:0]         words_stored;
  logic               merge;
  logic               word_full;
  logic [31:0]        limit_mask;
  logic [31:0]        word_mask;
  logic [31:0]        read_raw;
  logic [31:0]        read_data;
  logic [63:0]        aligned;
  logic [63:0]        aligned_raw;
  logic [63:0]        merged;
  logic [63:0]        window_source;

  assign limit_partial = limit[4:0] != 5'd0;
  assign tail = {1'b0, read_word} == limit_end;
  assign word_full = read_word != limit[23:5] && !tail;
  assign words_stored = stored_words[3:0] - read_word[3:0];
  assign merge = band_open && merge_shift <= 7'd63 && words_stored != 4'd0 && !tail;
  assign limit_mask = ~({32{1'b1}} >> limit[4:0]);
  assign word_mask = word_full ? {32{1'b1}} : limit_mask;
  assign read_raw = ring_word(ring, read_word[2:0]);
  assign read_data = read_raw & word_mask;
  assign aligned = 64'({read_data, 63'd0} >> merge_shift);
  assign aligned_raw = 64'({read_raw, 63'd0} >> merge_shift);
  assign merged = bits | (merge ? aligned : 64'd0);
  assign window_source = bits | aligned_raw;

  // Restart load
  // A restart loads the word at the offset and the one after it, so the
  // window holds at least 33 bits in the next cycle and the decoder can take
  // any code at once. The window takes both words as they are, and `held`
  // only the stored part below the limit. When neither word is stored,
  // merge_shift starts below 31, which drops the bits ahead of the offset at
  // the next merge. The restart offset never lies beyond the limit, so equal
  // compares with the limit's word stand in for the ordered ones.
  logic [3:0]        restart_distance;
  logic              restart_at_limit;
  logic              restart_next_at_limit;
  logic [18:0]       restart_word;
  logic [18:0]       restart_next;
  logic [18:0]       restart_after;
  logic              restart_first;
  logic              restart_second;
  logic              restart_first_full;
  logic              restart_second_full;
  logic [31:0]       restart_first_data;
  logic [31:0]       restart_second_data;
  logic [4:0]        offset_complement;
  logic [6:0]        restart_shift;
  logic [54:0]       restart_source;
  logic [23:0]       restart_window;
  logic [63:0]       restart_first_held;
  logic [63:0]       restart_second_held;
  logic [63:0]       restart_held;

  assign restart_word = restart_offset[23:5];
  assign restart_next = restart_word + 19'd1;
  assign restart_after = restart_word + 19'd2;
  assign restart_distance = stored_words[3:0] - restart_word[3:0];
  assign restart_at_limit = restart_word == limit[23:5];
  assign restart_next_at_limit = restart_next == limit[23:5];
  assign restart_first_full = !restart_at_limit;
  assign restart_second_full = !restart_at_limit && !restart_next_at_limit;
  assign restart_first = band_open && restart_distance != 4'd0 && (restart_first_full || limit_partial);
  assign restart_second = restart_first && restart_first_full && restart_distance >= 4'd2 &&
                          (!restart_next_at_limit || limit_partial);
  assign restart_first_data = ring_word(ring, restart_word[2:0]) & (restart_first_full ? {32{1'b1}} : limit_mask);
  assign restart_second_data = ring_word(ring, restart_next[2:0]) & (restart_second_full ? {32{1'b1}} : limit_mask);
  assign restart_source = {ring_word(ring, restart_word[2:0]), ring_word(ring, restart_next[2:0])[31:9]};
  assign restart_window = 24'(restart_source >> (5'd31 - restart_offset[4:0]));
  assign restart_first_held = shift_up({restart_first_data, 32'd0}, restart_offset[4:0]);
  assign restart_second_held = shift_up({32'd0, restart_second_data}, restart_offset[4:0]);
  assign restart_held = (restart_first ? restart_first_held : 64'd0) | (restart_second ? restart_second_held : 64'd0);

  // Restart bit count
  // Every outcome of the two word checks gets its own count and thermometer,
  // and the checks only pick one at the end. The sum of a full first word
  // and a partial second one is the partial count with its sign bit
  // flipped, because that count lies between -31 and 31. With the 31 added,
  // the bit offset enters only as its complement.
  logic signed [5:0] partial_count;
  logic [5:0]        partial_after_full;
  logic [5:0]        full_count;
  logic [24:1]       partial_have;
  logic [24:1]       partial_after_full_have;
  logic [24:1]       full_have;
  logic [24:1]       restart_have;

  assign partial_count = $signed({1'b0, limit[4:0]}) - $signed({1'b0, restart_offset[4:0]});
  assign partial_after_full = {!partial_count[5], partial_count[4:0]};
  assign full_count = 6'd32 - {1'b0, restart_offset[4:0]};

  always_comb begin
    for (int count = 1; count <= 24; count++) begin
      partial_have[count] = partial_count >= 6'sd1 && partial_count[4:0] >= 5'(count);
      partial_after_full_have[count] = partial_after_full >= 6'(count);
      full_have[count] = full_count >= 6'(count);
    end
  end

  assign offset_complement = ~restart_offset[4:0];

  always_comb begin
    if (!restart_first) begin
      restart_shift = {2'b00, offset_complement};
      restart_have = '0;
    end else if (!restart_first_full) begin
      restart_shift = {2'b00, limit[4:0]} + {2'b00, offset_complement};
      restart_have = partial_have;
    end else if (!restart_second) begin
      restart_shift = {2'b01, offset_complement};
      restart_have = full_have;
    end else if (!restart_second_full) begin
      restart_shift = {1'b0, partial_after_full} + 7'd31;
      restart_have = partial_after_full_have;
    end else begin
      restart_shift = {2'b10, offset_complement};
      restart_have = '1;
    end
  end

  assign window_tail = tail;

  // Code removal
  // The code length arrives late, so we prepare the bit count, the low
  // position bits and the next window for every length and pick one with the
  // one-hot consume. Only the 24 window bits that the decoder reads are
  // shifted by the new code. The whole 64 bits are kept as merged, with the
  // code's length, and shifted in the next cycle by that registered length,
  // so the late select drives no 64-bit shifter.
  // The pick for no code comes from the decoder as `consume_none`, decided
  // without the code's length, rather than as a NOR of the late consume. A
  // header or a restart blanks the choices of the window and the thermometer
  // and adds its own value as one more term of the pick, so no multiplexer
  // follows them.
  // Picks and encoders are written as column ORs, because synthesis keeps a
  // loop of ORs as a chain but builds a reduction as a tree.
  logic              reload;
  logic [23:0]       restart_window_term;
  logic [24:1]       restart_have_term;
  logic [63:0]       window_choice;
  logic [23:0]       next_window;
  logic [17:0]       window_column [24];
  logic [40:1]       base_have;
  logic [24:1]       next_have;
  logic [17:0]       have_column [1:24];
  logic [4:0]        consume_length;
  logic [16:1]       length_column;
  logic [7:0]        shift_full;
  logic [7:0]        shift_partial;
  logic [40:1]       plain_have;
  logic [40:1]       full_word_have;
  logic [40:1]       partial_word_have;
  logic [6:0]        shift_choice [17];
  logic [5:0]        low_choice [17];
  logic [16:0]       pick;
  logic [16:0]       shift_column [7];
  logic [16:0]       low_column [6];
  logic [6:0]        next_shift;
  logic [5:0]        low_sum;
  logic [18:0]       position_word_plus;
  logic [23:0]       next_position;

  assign reload = take_header || restart;
  assign restart_window_term = (restart && !take_header) ? restart_window : 24'd0;
  assign restart_have_term = (restart && !take_header) ? restart_have : 24'd0;

  assign shift_full = {1'b0, merge_shift} + 8'd32;
  assign shift_partial = {1'b0, merge_shift} + {3'b000, limit[4:0]};
  assign position_word_plus = position[23:5] + 19'd1;
  assign pick = {consume, consume_none};

  always_comb begin
    for (int length_bit = 0; length_bit < 5; length_bit++) begin
      for (int length = 1; length <= 16; length++)
        length_column[length] = consume[length] && (length & (1 << length_bit)) != 0;
      consume_length[length_bit] = |length_column;
    end
  end

  assign bits = held << removed;

  always_comb begin
    for (int length = 0; length <= 16; length++) begin
      if (!merge)
        shift_choice[length] = 7'(merge_shift - 7'(length));
      else if (word_full)
        shift_choice[length] = 7'(shift_full - 8'(length));
      else
        shift_choice[length] = 7'(shift_partial - 8'(length));
      low_choice[length] = {1'b0, position[4:0]} + 6'(length);
      for (int bit_index = 0; bit_index < 7; bit_index++)
        shift_column[bit_index][length] = pick[length] & shift_choice[length][bit_index];
      for (int bit_index = 0; bit_index < 6; bit_index++)
        low_column[bit_index][length] = pick[length] & low_choice[length][bit_index];
    end
    for (int bit_index = 0; bit_index < 7; bit_index++)
      next_shift[bit_index] = |shift_column[bit_index];
    for (int bit_index = 0; bit_index < 6; bit_index++)
      low_sum[bit_index] = |low_column[bit_index];
  end

  assign next_position = {low_sum[5] ? position_word_plus : position[23:5], low_sum[4:0]};

  assign window_choice = reload ? 64'd0 : window_source;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      for (int length = 0; length <= 16; length++)
        window_column[bit_index][length] = pick[length] & window_choice[40 + bit_index - length];
      window_column[bit_index][17] = restart_window_term[bit_index];
      next_window[bit_index] = |window_column[bit_index];
    end
  end

  // The decoder gets the bit count as a thermometer (bit n set when at least
  // n bits are valid), which keeps a compare out of its loop.
  always_comb begin
    for (int count = 1; count <= 40; count++) begin
      plain_have[count] = merge_shift >= 7'(count + 31);
      full_word_have[count] = merge_shift >= 7'(count - 1);
      partial_word_have[count] = shift_partial >= 8'(count + 31);
      if (reload)
        base_have[count] = 1'b0;
      else if (!merge)
        base_have[count] = plain_have[count];
      else if (word_full)
        base_have[count] = full_word_have[count];
      else
        base_have[count] = partial_word_have[count];
    end
    for (int count = 1; count <= 24; count++) begin
      for (int length = 0; length <= 16; length++)
        have_column[count][length] = pick[length] & base_have[count + length];
      have_column[count][17] = restart_have_term[count];
      next_have[count] = |have_column[count];
    end
  end

  // Ring
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (store && stored_words[2:0] == 3'(slot))
        ring[slot] <= stream_data;
    end
  end

  // Window
  // The window, counters and band records are cleared through the whole idle
  // state rather than on the header pop, which comes late and would
  // otherwise fan out to all of them.
  always_ff @(posedge clk) begin
    if (take_header) begin
      held <= 64'd0;
      removed <= 5'd0;
    end else if (restart) begin
      held <= restart_held;
      removed <= 5'd0;
    end else begin
      held <= merged;
      removed <= consume_length;
    end
    window <= next_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_have <= '0;
    else
      window_have <= next_have;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_shift <= 7'd31;
      position <= 24'd0;
      read_word <= 19'd0;
    end else if (take_header) begin
      merge_shift <= 7'd31;
      position <= 24'd0;
      read_word <= 19'd0;
    end else begin
      if (restart) begin
        if (restart_second)
          read_word <= restart_after;
        else if (restart_first)
          read_word <= restart_next;
        else
          read_word <= restart_word;
        merge_shift <= restart_shift;
        position <= restart_offset;
      end else begin
        read_word <= read_word + {18'd0, merge};
        merge_shift <= next_shift;
        position <= next_position;
      end
    end
  end

  // Band length and trailing bits
  // Whether the popped words cover the length header is registered, so the
  // 32-bit compare stays off the stream handshake. The header fields are
  // loaded from the stream word in every idle cycle, and the last load is the
  // header itself. At the last word `limit_end` becomes the popped count for
  // every pad value.
  logic known_after;

  assign known_after = {11'd0, popped_next, 2'b00} >= length_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_words <= 19'd0;
      popped_words <= 19'd0;
      length_bytes <= 32'd0;
      limit <= 24'd0;
      limit_end <= 20'd0;
      last_popped <= 1'b0;
      lengths_equal <= 1'b0;
      length_known <= 1'b1;
      last_one <= 24'd0;
    end else if (take_header) begin
      stored_words <= 19'd0;
      popped_words <= 19'd0;
      last_one <= 24'd0;
      length_bytes <= stream_data;
      last_popped <= stream_last;
      lengths_equal <= header_equal;
      length_known <= stream_last || stream_data == 32'd0;
      if (stream_last) begin
        limit <= 24'd0;
        limit_end <= 20'd0;
      end else begin
        limit <= header_limit;
        limit_end <= header_end;
      end
    end else if (word_pop) begin
      popped_words <= popped_next;
      length_known <= last_popped || stream_last || known_after;
      if (store)
        stored_words <= stored_words + 19'd1;
      if (counted_data != 32'd0)
        last_one <= {popped_words, one_offset};
      if (stream_last) begin
        last_popped <= 1'b1;
        lengths_equal <= final_equal;
        if (final_below) begin
          limit <= final_limit;
          limit_end <= {1'b0, popped_next};
        end
      end
    end
  end

endmodule
