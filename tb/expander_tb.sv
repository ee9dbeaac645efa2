// Raster expander alone, against a merger that reads as early as the real one can
`timescale 1ns / 1ps

module expander_tb;

  localparam logic [1:0] EVENT_CHANGE = 2'd0;
  localparam logic [1:0] EVENT_LINE = 2'd1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.235 clk = ~clk;

  logic        event_valid;
  logic [1:0]  event_kind;
  logic [10:0] event_data;
  logic        event_ready;
  logic        write_men;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        line_valid;
  logic        line_marker;
  logic [1:0]  line_plane;
  logic [5:0]  line_band;
  logic [9:0]  line_number;
  logic        line_last;
  logic [1:0]  line_slot;
  logic        line_pop;
  logic        read_men;
  logic [7:0]  read_addr;
  logic        busy;
  logic        staging_busy;

  raster_expander dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_valid  (event_valid),
    .event_kind   (event_kind),
    .event_data   (event_data),
    .event_ready  (event_ready),
    .raster_men   (write_men),
    .raster_addr  (write_addr),
    .raster_din   (write_data),
    .line_valid   (line_valid),
    .line_marker  (line_marker),
    .line_plane   (line_plane),
    .line_band    (line_band),
    .line_number  (line_number),
    .line_last    (line_last),
    .line_slot    (line_slot),
    .line_pop     (line_pop),
    .read_men     (read_men),
    .read_addr    (read_addr),
    .busy         (busy),
    .staging_busy (staging_busy)
  );

  // Raster SRAM, read data registered; a read at the edge of a write to the
  // same word returns the old word. It starts with a pattern that no line
  // holds.
  logic [31:0] memory [256];
  logic [31:0] read_data;

  initial
    for (int address = 0; address < 256; address++)
      memory[address] = 32'h5a5a_5a5a;

  always @(posedge clk) begin
    if (read_men)
      read_data <= memory[read_addr];
    if (write_men)
      memory[write_addr] <= write_data;
  end

  int errors = 0;

  initial
    $timeformat(-9, 1, "", 0);

  task automatic fail(input string what);
    $display("BENCH FAIL %0t ns: %s", $time, what);
    errors++;
    if (errors >= 5)
      $fatal(1, "expander bench failed");
  endtask

  // Lines
  // Line X jumps 64 pixels at a time from word 2 and then keeps its colour,
  // so its fill words (1, 3, 5, ... and the rest of the line) are all still
  // queued when it ends. Line Y changes once in every word from word 1, so
  // it writes a word in every cycle from its first change on. The merger
  // reads X as soon as it is released while Y and its copies hold the port.
  int line_changes[$][$];
  logic [31:0] line_words[$][64];

  function automatic void add_line(input int changes[$]);
    logic [31:0] words[64];
    logic colour = 1'b0;
    int next = 0;
    for (int pixel = 0; pixel < 2048; pixel++) begin
      if (next < changes.size() && changes[next] == pixel) begin
        colour = ~colour;
        next++;
      end
      words[pixel / 32][31 - pixel % 32] = colour;
    end
    line_changes.push_back(changes);
    line_words.push_back(words);
  endfunction

  // Engine side, one event per cycle while the expander is ready
  int jumps;
  int turnaround;

  initial begin
    int changes[$];

    if (!$value$plusargs("jumps=%d", jumps))
      jumps = 12;
    if (!$value$plusargs("turnaround=%d", turnaround))
      turnaround = 0;
    for (int group = 0; group < 3; group++) begin
      changes.delete();
      for (int index = 0; index < jumps; index++)
        changes.push_back(69 + 64 * index);
      add_line(changes);
      for (int copy = 0; copy < 3; copy++) begin
        changes.delete();
        for (int word = 1; word < 64; word++)
          changes.push_back(32 * word + 16);
        add_line(changes);
      end
    end

    event_valid = 1'b0;
    event_kind = EVENT_CHANGE;
    event_data = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    foreach (line_changes[line]) begin
      for (int index = 0; index <= line_changes[line].size(); index++) begin
        while (!event_ready) begin
          event_valid <= 1'b0;
          @(posedge clk);
        end
        event_valid <= 1'b1;
        if (index < line_changes[line].size()) begin
          event_kind <= EVENT_CHANGE;
          event_data <= 11'(line_changes[line][index]);
        end else begin
          event_kind <= EVENT_LINE;
          event_data <= {2'b00, line == line_changes.size() - 1, 8'h00};
        end
        @(posedge clk);
      end
      event_valid <= 1'b0;

      // The engine's line turnaround
      repeat (turnaround) @(posedge clk);
    end
  end

  // Merger side
  // A descriptor seen in cycle c gives reads of words 0 and 1 on the pins in
  // cycles c+3 and c+4, and of word k from 2 on in cycle c+12+4(k-2), which
  // is the earliest that the merger's registered heads, read buffer and
  // output pace allow. The line is popped when a line's output would end.
  int lines_read = 0;
  int reads_checked = 0;
  int read_line;
  logic check_valid = 1'b0;
  int check_line;
  int check_word;

  // Read data, one edge after the SRAM took the read
  always @(posedge clk) begin
    if (check_valid) begin
      reads_checked++;
      if (read_data !== line_words[check_line][check_word])
        fail($sformatf("line %0d word %0d read %h, expected %h", check_line, check_word, read_data,
                       line_words[check_line][check_word]));
    end
    check_valid <= read_men;
    check_line <= read_line;
    check_word <= int'(read_addr[5:0]);
  end

  initial begin
    read_men = 1'b0;
    read_addr = '0;
    line_pop = 1'b0;
    wait (rst_n);
    forever begin
      logic [1:0] slot;
      int         number;
      int         gap;

      @(posedge clk);
      if (line_valid && !line_marker) begin
        slot = line_slot;
        number = lines_read;
        if (line_number != 10'(number))
          fail($sformatf("descriptor line %0d, expected %0d", line_number, number));
        if (line_last != (number == line_changes.size() - 1))
          fail($sformatf("line %0d: last flag %0d", number, line_last));
        repeat (2) @(posedge clk);
        for (int word = 0; word < 64; word++) begin
          gap = word < 2 ? 1 : word == 2 ? 8 : 4;
          repeat (gap - 1) @(posedge clk);
          read_men <= 1'b1;
          read_addr <= {slot, 6'(word)};
          read_line <= number;
          @(posedge clk);
          read_men <= 1'b0;
        end
        repeat (264 - 12 - 4 * 62) @(posedge clk);
        line_pop <= 1'b1;
        @(posedge clk);
        line_pop <= 1'b0;
        lines_read++;
        @(posedge clk);
      end
    end
  end

  // The chip's raster read checker, on the same pins
  raster_read_check raster_read_check (
    .clk        (clk),
    .core_clk   (clk),
    .rst_n      (rst_n),
    .bist_en    (1'b0),
    .slot_take  (dut.apply && !dut.line_open && dut.head_kind != 2'd2),
    .slot_taken (dut.next_slot),
    .write_men  (write_men),
    .write_addr (write_addr),
    .read_men   (read_men),
    .read_addr  (read_addr)
  );

  // Priority counts and the end
  longint read_close_cycles = 0;
  longint release_close_cycles = 0;

  always @(posedge clk) begin
    if (dut.read_close)
      read_close_cycles++;
    if (dut.release_close)
      release_close_cycles++;
  end

  initial begin
    #2000000;
    fail("time-out");
    $fatal(1, "expander bench timed out");
  end

  always @(posedge clk) begin
    if (lines_read == line_changes.size() && line_changes.size() != 0) begin
      repeat (4) @(posedge clk);
      $display("expander bench: %0d lines, %0d reads checked, %0d cycles of reads close to a fill, %0d of a release waiting for words 0 and 1",
               lines_read, reads_checked, read_close_cycles, release_close_cycles);
      if (errors == 0 && read_close_cycles > 0 && (jumps >= 16 || release_close_cycles > 0))
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

endmodule
