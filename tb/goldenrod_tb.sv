// Goldenrod-MMR top-level testbench
`timescale 1ns / 1ps

module goldenrod_tb;

  // Pins
  logic        rx_clk = 1'b0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_word = 16'h0000;
  logic        rx_upper_drive = 1'b1;
  logic        rx_lower_drive = 1'b1;
  wire  [15:0] rx_data;
  wire         rx_stall;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_header;
  wire  [1:0]  out_plane;
  wire         out_band_last;
  logic        out_stall = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  assign rx_data = {rx_upper_drive ? rx_word[15:8] : 8'bz, rx_lower_drive ? rx_word[7:0] : 8'bz};

  // Weak pulls let us tell a released pin from a driven one.
  logic        tdo_pull = 1'b0;
  logic [15:0] rx_pull = 16'h0000;
  assign (weak0, weak1) tdo = tdo_pull;
  assign (weak0, weak1) rx_data = rx_pull;

  goldenrod_mmr dut (
    .rx_clk        (rx_clk),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_stall      (rx_stall),
    .out_clk       (out_clk),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_header    (out_header),
    .out_plane     (out_plane),
    .out_band_last (out_band_last),
    .out_stall     (out_stall),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .trst_n        (trst_n),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // Register map
  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_CTRL       = 7'h01;
  localparam logic [6:0] REG_RESET      = 7'h02;
  localparam logic [6:0] REG_STATUS     = 7'h03;
  localparam logic [6:0] REG_LINK_ERROR = 7'h04;
  localparam logic [6:0] REG_BAND_ERROR = 7'h05;
  localparam logic [6:0] REG_LINES_OUT  = 7'h06;
  localparam logic [6:0] REG_BANDS_DONE = 7'h07;
  localparam logic [6:0] REG_LANE_TAG   = 7'h08;

  // TAP instructions
  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_SAMPLE       = 4'b0001;
  localparam logic [3:0] IR_IDCODE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h16D4D001;
  localparam int BOUNDARY_LENGTH = 52;
  localparam int MBIST_LENGTH = 134;

  // Boundary register cells
  localparam int BS_RX_CLK       = 0;
  localparam int BS_RX_VALID     = 1;
  localparam int BS_RX_LOW       = 2;
  localparam int BS_RX_LOW_EN    = 10;
  localparam int BS_RX_HIGH      = 11;
  localparam int BS_RX_HIGH_EN   = 19;
  localparam int BS_RX_STALL     = 20;
  localparam int BS_OUT_DATA     = 21;
  localparam int BS_OUT_CLK      = 37;
  localparam int BS_OUT_VALID    = 38;
  localparam int BS_OUT_STALL    = 39;
  localparam int BS_OUT_PLANE    = 40;
  localparam int BS_OUT_HEADER   = 42;
  localparam int BS_BAND_LAST    = 43;
  localparam int BS_CORE_CLK     = 44;
  localparam int BS_RST_N        = 45;
  localparam int BS_SPI_SCK      = 46;
  localparam int BS_SPI_CS_N     = 47;
  localparam int BS_SPI_MOSI     = 48;
  localparam int BS_SPI_MISO     = 49;
  localparam int BS_TEST_MODE    = 50;
  localparam int BS_SCAN_EN      = 51;

  localparam int LINE_WORDS = 129;
  localparam real RX_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real SPI_PHASE = 50.0;
  localparam real RX_DRIVE_DELAY = 2.1;

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  real   core_period = 8.47;
  int    error_count = 0;
  int    lanes = 4;

  int messages = 0;

  task automatic fail(input string message);
    error_count++;
    messages++;
    if (messages <= 40)
      $display("BENCH FAIL %0t ns: %s", $time, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("%s: %0d ns simulated", test_name, $time);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // Clocks
  bit core_run = 1'b1;
  bit rx_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.47;
    #0.73;
    forever begin
      #(core_period / 2.0);
      if (core_run)
        core_clk = ~core_clk;
    end
  end

  // A rise of rx_clk is held back once to rx_rise_at, which sets its phase
  // against core_clk without a short pulse.
  realtime rx_rise_at = 0;

  initial begin
    #3.31;
    forever begin
      #(RX_PERIOD / 2.0);
      if (rx_run) begin
        if (!rx_clk && rx_rise_at > $realtime)
          #(rx_rise_at - $realtime);
        rx_clk = ~rx_clk;
      end
    end
  end

  // The next rx_clk rise comes one period plus offset after a core_clk edge
  task automatic set_rx_phase(input real offset);
    @(posedge core_clk);
    rx_rise_at = $realtime + RX_PERIOD + offset;
  endtask

  initial begin
    #13.7;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  // Test cases
  logic [15:0] link_words[$];
  logic [19:0] expect_words[$];
  logic [31:0] case_counts[4];
  int          line_bounds[$];
  logic [31:0] expect_band_error;
  int          case_bands;

  task automatic read_hex(input string path, input bit required, output logic [31:0] values[$], output bit found);
    int file;
    logic [31:0] value;
    values.delete();
    file = $fopen(path, "r");
    found = (file != 0);
    if (!found) begin
      if (required)
        fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fscanf(file, "%h\n", value) == 1)
      values.push_back(value);
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string directory = {"tests/cases/", name, "/"};
    logic [31:0] values[$];
    bit found;

    read_hex({directory, "link.hex"}, 1, values, found);
    link_words.delete();
    foreach (values[i])
      link_words.push_back(values[i][15:0]);

    read_hex({directory, "expect.hex"}, 1, values, found);
    expect_words.delete();
    foreach (values[i])
      expect_words.push_back(values[i][19:0]);

    read_hex({directory, "count.hex"}, 1, values, found);
    if (values.size() != 4) begin
      fail($sformatf("%s count.hex holds %0d lines, not 4", name, values.size()));
      values = '{0, 0, 0, 0};
    end
    foreach (case_counts[i])
      case_counts[i] = values[i];

    read_hex({directory, "bound.hex"}, 0, values, found);
    line_bounds.delete();
    foreach (values[i])
      line_bounds.push_back(int'(values[i]));

    read_hex({directory, "band_error.hex"}, 0, values, found);
    expect_band_error = found && values.size() > 0 ? values[0] : 32'h0;

    // Count words against the case's own totals
    if (case_counts[0] != link_words.size())
      fail($sformatf("%s: %0d link words, count.hex says %0d", name, link_words.size(), case_counts[0]));
    if (case_counts[1] != expect_words.size())
      fail($sformatf("%s: %0d expected words, count.hex says %0d", name, expect_words.size(), case_counts[1]));
    if (case_counts[2] * LINE_WORDS != case_counts[1])
      fail($sformatf("%s: %0d lines do not make %0d words", name, case_counts[2], case_counts[1]));
    if (link_words.size() == 0)
      fail($sformatf("%s: empty link stream", name));
    case_bands = count_bands();
    $display("case %s: %0d link words, %0d lines, %0d bands", name, link_words.size(), case_counts[2], case_bands);
  endtask

  // Burst headers in link order, as far as they parse
  int burst_index[$];

  function automatic int count_bands();
    int index = 0;
    int bands = 0;
    burst_index.delete();
    while (index + 1 < link_words.size()) begin
      logic [31:0] header = {link_words[index], link_words[index + 1]};
      if (header[31:28] != 4'hA || header[6:0] == 0 || header[6:0] > 64)
        break;
      burst_index.push_back(index);
      if (header[25])
        bands++;
      index += 2 + 2 * header[6:0];
    end
    return bands;
  endfunction

  function automatic logic [31:0] burst_header(input int burst);
    return {link_words[burst_index[burst]], link_words[burst_index[burst] + 1]};
  endfunction

  // Expected lines, one queue of line numbers per plane
  int expect_line[4][$];
  bit plane_lenient[4];
  int skipped_lines[4][$];
  int lines_received[4];
  int planes_in_case;

  task automatic arm_expect();
    for (int plane = 0; plane < 4; plane++) begin
      expect_line[plane].delete();
      skipped_lines[plane].delete();
      plane_lenient[plane] = 1'b0;
      lines_received[plane] = 0;
    end
    for (int line = 0; line * LINE_WORDS < expect_words.size(); line++) begin
      logic [19:0] word = expect_words[line * LINE_WORDS];
      if (!word[16])
        fail($sformatf("expected line %0d does not start with a header word", line));
      expect_line[word[19:18]].push_back(line);
    end
    planes_in_case = 0;
    for (int plane = 0; plane < 4; plane++)
      if (expect_line[plane].size() > 0)
        planes_in_case++;
  endtask

  function automatic int lines_pending();
    int pending = 0;
    for (int plane = 0; plane < 4; plane++)
      pending += expect_line[plane].size();
    return pending;
  endfunction

  // Output receiver
  bit          receiver_on = 1'b0;
  bit          cut_allowed = 1'b0;
  bit          output_closed = 1'b0;
  realtime     output_closed_grace = 0;
  logic [19:0] line_buffer[$];
  bit          in_line = 1'b0;
  longint      out_cycle = 0;
  int          stall_words = 0;
  int          cycles_since_release = 100;
  realtime     last_word_time = 0;
  longint      last_header_cycle[4];
  int          last_header_line[4];
  bit          check_bounds = 1'b0;
  int          bound_checked = 0;

  function automatic bit line_matches(input int line, input logic [19:0] words[$]);
    for (int k = 0; k < LINE_WORDS; k++)
      if (words[k] !== expect_words[line * LINE_WORDS + k])
        return 1'b0;
    return 1'b1;
  endfunction

  // Only the first ten wrong lines are printed, so that the register checks still show.
  int wrong_lines = 0;

  task automatic report_mismatch(input int line, input logic [19:0] words[$]);
    wrong_lines++;
    if (wrong_lines > 10) begin
      error_count++;
      return;
    end
    for (int k = 0; k < LINE_WORDS; k++)
      if (words[k] !== expect_words[line * LINE_WORDS + k]) begin
        fail($sformatf("plane %0d line %0d word %0d: got %05h, expected %05h", words[0][19:18], line, k,
                       words[k], expect_words[line * LINE_WORDS + k]));
        return;
      end
  endtask

  task automatic check_line(input logic [19:0] words[$]);
    int plane = words[0][19:18];
    int position = -1;
    int line;

    if (expect_line[plane].size() == 0) begin
      fail($sformatf("unexpected line of plane %0d, header %05h", plane, words[0]));
      return;
    end

    // A lenient plane may have lost lines to a reset, so a line is matched by its header.
    if (plane_lenient[plane]) begin
      foreach (expect_line[plane][i])
        if (expect_words[expect_line[plane][i] * LINE_WORDS] === words[0]) begin
          position = i;
          break;
        end
      if (position < 0) begin
        fail($sformatf("plane %0d header %05h matches no expected line", plane, words[0]));
        return;
      end
      repeat (position)
        skipped_lines[plane].push_back(expect_line[plane].pop_front());
    end

    line = expect_line[plane].pop_front();
    if (!line_matches(line, words))
      report_mismatch(line, words);
    lines_received[plane]++;

    if (check_bounds)
      check_line_spacing(plane, line);
  endtask

  // Line bound against the headers, in core_clk cycles, within one band
  // A header leaves after its line is written, so the engine had finished
  // that line by then. We carry the engine's latest finish from line to line
  // (the earlier of the carried time and the last header, plus the line's
  // bound), so a line that the expander holds fails even when the header
  // before it was late for the same reason. A line starts later only when it
  // waits for the slot that the line four back frees at the end of its
  // output. The header is due once the engine and the output port are both
  // done with it. Two out_clk cycles between lines and eight core_clk cycles
  // of sampling are allowed for. The first line of a band has no header to
  // count from.
  longint engine_done[4];
  longint engine_from[4];
  int     engine_from_line[4];
  longint band_headers[4][$];
  int     band_lines[4][$];
  longint closest_margin;
  string  closest_text;

  task automatic check_line_spacing(input int plane, input int line);
    int output_time = 2 * (LINE_WORDS + 2);
    int previous = last_header_line[plane];
    int queued = band_headers[plane].size();
    longint header = 2 * out_cycle_of_line;
    longint previous_header = 2 * last_header_cycle[plane];
    longint due;
    longint from;
    int from_line;
    string text;

    last_header_line[plane] = line;
    if (previous < 0 || line >= line_bounds.size() ||
        expect_words[line * LINE_WORDS][15:10] != expect_words[previous * LINE_WORDS][15:10]) begin
      band_headers[plane] = '{header};
      band_lines[plane] = '{line};
      engine_done[plane] = header;
      engine_from[plane] = header;
      engine_from_line[plane] = line;
      return;
    end

    // Engine start
    if (previous_header <= engine_done[plane]) begin
      engine_done[plane] = previous_header;
      engine_from[plane] = previous_header;
      engine_from_line[plane] = previous;
    end
    if (queued >= 4 && band_headers[plane][queued - 4] + output_time > engine_done[plane]) begin
      engine_done[plane] = band_headers[plane][queued - 4] + output_time;
      engine_from[plane] = band_headers[plane][queued - 4];
      engine_from_line[plane] = band_lines[plane][queued - 4];
    end
    engine_done[plane] += line_bounds[line];
    band_headers[plane].push_back(header);
    band_lines[plane].push_back(line);

    // Header due
    if (engine_done[plane] >= previous_header + output_time) begin
      due = engine_done[plane];
      from = engine_from[plane];
      from_line = engine_from_line[plane];
    end else begin
      due = previous_header + output_time;
      from = previous_header;
      from_line = previous;
    end
    due += (planes_in_case - 1) * output_time + 8;

    text = $sformatf("plane %0d line %0d: %0d cycles after the header of line %0d, bound %0d, limit %0d", plane,
                     line, header - from, from_line, line_bounds[line], due - from);
    bound_checked++;
    if (closest_text == "" || due - header < closest_margin) begin
      closest_margin = due - header;
      closest_text = text;
    end

    // A late line counts the next one from its own header, so that it fails once
    if (header > due) begin
      fail(text);
      engine_done[plane] = header;
      engine_from[plane] = header;
      engine_from_line[plane] = line;
    end
  endtask

  // Lines that follow a line of their own band, which the bound covers
  function automatic int bound_lines();
    int count = 0;
    int band[4] = '{-1, -1, -1, -1};
    for (int line = 0; line * LINE_WORDS < expect_words.size(); line++) begin
      logic [19:0] word = expect_words[line * LINE_WORDS];
      if (band[word[19:18]] == int'(word[15:10]))
        count++;
      band[word[19:18]] = int'(word[15:10]);
    end
    return count;
  endfunction

  longint out_cycle_of_line;

  always @(posedge out_clk) begin
    logic [19:0] word;

    out_cycle++;
    if (out_stall)
      cycles_since_release = 0;
    else if (cycles_since_release < 100)
      cycles_since_release++;

    if (receiver_on) begin
      if ($isunknown({out_valid, out_header, out_plane, out_band_last}))
        fail("output control pins unknown");

      if (out_valid === 1'b1) begin
        word = {out_plane, out_band_last, out_header, out_data};
        last_word_time = $realtime;
        if (out_stall === 1'b1) begin
          stall_words++;
          if (stall_words == 5)
            fail("more than 4 words after out_stall rose");
        end

        if (out_header === 1'b1) begin
          if (output_closed && $realtime > output_closed_grace)
            fail($sformatf("line header %05h after the output was closed", word));
          if (in_line && !cut_allowed)
            fail($sformatf("line with header %05h cut after %0d words", line_buffer[0], line_buffer.size()));
          line_buffer.delete();
          line_buffer.push_back(word);
          in_line = 1'b1;
          out_cycle_of_line = out_cycle;
        end else if (!in_line) begin
          if (!cut_allowed)
            fail($sformatf("data word %05h outside a line", word));
        end else begin
          line_buffer.push_back(word);
          if (line_buffer.size() == LINE_WORDS) begin
            in_line = 1'b0;
            check_line(line_buffer);
            last_header_cycle[line_buffer[0][19:18]] = out_cycle_of_line;
          end
        end
      end else if (in_line && !out_stall && cycles_since_release > 6 && !cut_allowed) begin
        fail($sformatf("gap after word %0d of line %05h without a stall", line_buffer.size(), line_buffer[0]));
      end
    end
  end

  always @(posedge out_stall)
    stall_words = 0;

  // A stall shorter than an out_clk cycle still counts as a stall
  always @(negedge out_stall)
    cycles_since_release = 0;

  task automatic receiver_start(input bit bounds);
    in_line = 1'b0;
    line_buffer.delete();
    check_bounds = bounds;
    bound_checked = 0;
    closest_text = "";
    for (int plane = 0; plane < 4; plane++) begin
      last_header_line[plane] = -1;
      last_header_cycle[plane] = 0;
    end
    receiver_on = 1'b1;
  endtask

  // Level checks while a reset or a hold is active
  bit expect_stall_high = 1'b0;
  bit expect_output_idle = 1'b0;
  bit reset_done = 1'b0;

  always @(posedge rx_clk)
    if (reset_done && expect_stall_high && rx_stall !== 1'b1)
      fail("rx_stall low while it must be high");

  always @(posedge core_clk)
    if (reset_done && expect_output_idle && out_valid !== 1'b0)
      fail("out_valid high while the output must be idle");

  always @(posedge core_clk)
    if (reset_done && $isunknown({rx_stall, out_valid}))
      fail("rx_stall or out_valid unknown after reset");

  // Random out_stall
  // Every fifth stall is held for 15 to 30 us. The lanes then fill all their
  // line slots and stall the engines, so the expanders' event FIFOs run full
  // before the output drains them again.
  bit stall_random = 1'b0;
  int stall_count = 0;

  initial begin
    forever begin
      #($urandom_range(40, 2500) + 0.37);
      if (stall_random)
        out_stall = 1'b1;
      stall_count++;
      if (stall_count % 5 == 1)
        #($urandom_range(15000, 30000) + 0.61);
      else
        #($urandom_range(15, 600) + 0.61);
      if (stall_random)
        out_stall = 1'b0;
    end
  end

  // Link sender
  bit      link_busy = 1'b0;
  bit      link_abort = 1'b0;
  bit      reaction_random = 1'b0;
  int      reaction_cycles = 8;
  int      link_sent = 0;
  realtime first_word_time = 0;
  int      stall_stuck = 0;

  // Sends words first to last - 1. After rx_stall is seen high, rule 3 allows reaction_cycles more words.
  task automatic send_link(input int first, input int last);
    int index = first;
    int stalled = 0;
    int reaction = reaction_cycles;
    bit started = 1'b0;
    logic stall_sample;

    link_busy = 1'b1;
    link_sent = first;
    stall_stuck = 0;
    while (index < last && !link_abort) begin
      @(posedge rx_clk);
      stall_sample = rx_stall;
      if (stall_sample !== 1'b0) begin
        stalled++;
        if (stalled == 1)
          reaction = reaction_random ? $urandom_range(0, 8) : reaction_cycles;
      end else begin
        stalled = 0;
        started = 1'b1;
      end
      stall_stuck = stalled;
      #(RX_DRIVE_DELAY);
      if (started && (stalled == 0 || stalled <= reaction)) begin
        if (index == 0)
          first_word_time = $realtime - RX_DRIVE_DELAY + RX_PERIOD;
        rx_word = link_words[index];
        rx_valid = 1'b1;
        index++;
        link_sent = index;
      end else begin
        rx_valid = 1'b0;
      end
    end
    @(posedge rx_clk);
    #(RX_DRIVE_DELAY);
    rx_valid = 1'b0;
    link_busy = 1'b0;
  endtask

  task automatic start_link(input int first, input int last);
    link_abort = 1'b0;
    link_busy = 1'b1;
    fork
      send_link(first, last);
    join_none
    #0;
  endtask

  task automatic stop_link();
    link_abort = 1'b1;
    wait (!link_busy);
    link_abort = 1'b0;
  endtask

  // Garbage words with rx_stall ignored, to show that they are dropped
  task automatic send_ignored_words(input int count);
    repeat (count) begin
      @(posedge rx_clk);
      #(RX_DRIVE_DELAY);
      rx_word = 16'(16'hA500 + $urandom_range(0, 255));
      rx_valid = 1'b1;
    end
    @(posedge rx_clk);
    #(RX_DRIVE_DELAY);
    rx_valid = 1'b0;
  endtask

  // SPI master, mode 0

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                           output logic [15:0] read_data, input int bits = 24);
    logic [23:0] frame = {read, address, write_data};
    read_data = 16'h0000;
    if (spi_miso !== 1'b0)
      fail("spi_miso not 0 between frames");
    spi_cs_n = 1'b0;
    spi_mosi = frame[23];
    #100.0;
    for (int i = 0; i < bits; i++) begin
      spi_sck = 1'b1;
      if (read && i >= 8)
        read_data[23 - i] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso not 0 at bit %0d of a frame to %02h", 23 - i, address));
      #(SPI_PHASE);
      spi_sck = 1'b0;
      if (i < 23)
        spi_mosi = frame[22 - i];
      #(SPI_PHASE);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_frame(1'b0, address, value, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b1, address, 16'h0000, value);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] got;
    spi_read(address, got);
    if (got !== value)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, got, value));
  endtask

  task automatic spi_expect_masked(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value,
                                   input string what);
    logic [15:0] got;
    spi_read(address, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address, got, value, mask));
  endtask

  // JTAG
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  realtime    last_update_dr = 0;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return mode ? SELECT_DR : RTI;
      default:    return TLR;
    endcase
  endfunction

  // One TCK cycle: tms and tdi change after the falling edge, tdo is sampled at the rising edge.
  // Outside the Shift states tdo must follow the weak pull both ways.
  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR) begin
      #20.0;
      tdo_pull = 1'b1;
      #1.0;
      if (tdo !== 1'b1)
        fail($sformatf("tdo driven low in TAP state %s", tap_state.name()));
      tdo_pull = 1'b0;
      #1.0;
      if (tdo !== 1'b0)
        fail($sformatf("tdo driven high in TAP state %s", tap_state.name()));
    end
    @(posedge tck);
    data_out = tdo;
    tap_state = tap_next(tap_state, mode);
    if (tap_state == UPDATE_DR)
      last_update_dr = $realtime;
  endtask

  task automatic tap_move(input bit mode);
    logic ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5)
      tap_move(1'b1);
    if (tap_state != TLR)
      fail("bench TAP model did not reach Test-Logic-Reset");
    tap_move(1'b0);
  endtask

  // IR scan from Run-Test/Idle and back; the IR must capture 0001
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic bit_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured));
  endtask

  // DR scan from Run-Test/Idle and back, bit 0 first
  task automatic tap_dr(input int length, input logic [159:0] data_in, output logic [159:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic check_idcode(input string when);
    logic [159:0] captured;
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %08h", when, captured[31:0]));
  endtask

  // Resets
  task automatic power_up();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #(237.3);
    trst_n = 1'b1;
    tap_state = TLR;
    #(11.9);
    rst_n = 1'b1;
    reset_done = 1'b1;
    tap_move(1'b0);
    #(300.0);
  endtask

  task automatic link_enable();
    spi_write(REG_CTRL, 16'h0001);
  endtask

  task automatic link_reset();
    spi_write(REG_RESET, 16'h0001);
    #(30 * core_period);
  endtask

  task automatic read_id();
    logic [15:0] id;
    spi_read(REG_ID, id);
    if (id[15:12] !== 4'h1 || id[7:0] !== 8'd64 || (id[11:8] !== 4'd3 && id[11:8] !== 4'd4))
      fail($sformatf("ID reads %04h", id));
    else
      lanes = id[11:8];
  endtask

  // Waits
  task automatic wait_lines(input real timeout_ns, input string what);
    realtime limit = $realtime + timeout_ns;
    while (lines_pending() > 0 && $realtime < limit)
      #(100.0);
    while (in_line && $realtime < limit)
      #(100.0);
    if (lines_pending() > 0) begin
      fail($sformatf("%s: %0d lines missing after %0.0f ns", what, lines_pending(), timeout_ns));
      show_registers();
    end
  endtask

  task automatic show_registers();
    logic [15:0] value;
    string text = "registers:";
    for (int address = 1; address < 8 + lanes; address++) begin
      spi_read(7'(address), value);
      text = {text, $sformatf(" %02h=%04h", address, value)};
    end
    $display("%s, rx_stall %b, %0d link words sent", text, rx_stall, link_sent);
  endtask

  task automatic wait_quiet(input real quiet_ns);
    realtime start = $realtime;
    while ($realtime - start < quiet_ns) begin
      #(100.0);
      if ($realtime - last_word_time < quiet_ns)
        start = $realtime;
    end
  endtask

  function automatic real decode_budget_ns(input int lines);
    return (lines * 2600.0 + 20000.0) * core_period;
  endfunction

  // Decode the loaded case from a clean link and check every line
  task automatic run_case(input bit bounds);
    arm_expect();
    receiver_start(bounds);
    link_enable();
    start_link(0, link_words.size());
    wait_lines(decode_budget_ns(case_counts[2]), "decode");
    wait (!link_busy);
  endtask

  // Counters start from rst_n
  task automatic check_case_registers();
    spi_expect(REG_LINK_ERROR, 16'(case_counts[3]), "LINK_ERROR after the case");
    spi_expect(REG_BAND_ERROR, 16'(expect_band_error), "BAND_ERROR after the case");
    spi_expect(REG_LINES_OUT, 16'(case_counts[2]), "LINES_OUT after the case");
    spi_expect(REG_BANDS_DONE, 16'(case_bands), "BANDS_DONE after the case");
  endtask

  // Decoding runs
  // With hold_ns, out_stall is high from before the first link word until
  // hold_ns after it, so every lane fills its line slots and then stalls.
  task automatic test_decode(input string name, input bit bounds, input real hold_ns = 0.0);
    logic [15:0] tag;

    load_case(name);
    power_up();
    read_id();
    check_case_registers_zero();
    arm_expect();
    receiver_start(bounds);
    if (hold_ns > 0.0)
      out_stall = 1'b1;
    link_enable();
    start_link(0, link_words.size());

    // Lane tags in mid-traffic name bands that were opened
    for (int lane = 0; lane < lanes; lane++) begin
      spi_read(REG_LANE_TAG + 7'(lane), tag);
      if (tag[8] === 1'b1 && !band_opened(tag[7:6], tag[5:0]))
        fail($sformatf("LANE_TAG %0d reads %04h, a band that was not opened", lane, tag));
    end

    if (hold_ns > 0.0) begin
      #(hold_ns);
      $display("%0t ns: output released, %0d of %0d link words sent", $time, link_sent, link_words.size());
      out_stall = 1'b0;
    end

    wait_lines(decode_budget_ns(case_counts[2]), "decode");
    wait (!link_busy);
    wait_quiet(2000.0);
    check_case_registers();
    spi_expect_masked(REG_STATUS, 16'h0FFF, 16'h0001 | (case_counts[3] != 0 ? 16'h0002 : 16'h0000) |
                      16'(band_error_lanes(expect_band_error) << 8), "STATUS after the case");

    if (bounds) begin
      $display("line bound checked on %0d lines, closest %s", bound_checked, closest_text);
      if (line_bounds.size() != case_counts[2])
        fail($sformatf("%0d line bounds for %0d lines", line_bounds.size(), case_counts[2]));
      if (bound_checked != bound_lines())
        fail($sformatf("line bound checked on %0d lines, %0d follow a line of their band", bound_checked,
                       bound_lines()));
    end

    if (expect_band_error != 0) begin
      spi_write(REG_BAND_ERROR, 16'(expect_band_error));
      spi_expect(REG_BAND_ERROR, 16'h0000, "BAND_ERROR after clearing");
      spi_expect_masked(REG_STATUS, 16'h0F00, 16'h0000, "STATUS lane error bits after clearing");
    end
  endtask

  function automatic int band_error_lanes(input logic [31:0] value);
    int result = 0;
    for (int lane = 0; lane < 4; lane++)
      if (value[lane] || value[4 + lane] || value[8 + lane])
        result |= 1 << lane;
    return result;
  endfunction

  function automatic bit band_opened(input logic [1:0] plane, input logic [5:0] band);
    foreach (burst_index[i]) begin
      logic [31:0] header = burst_header(i);
      if (burst_index[i] >= link_sent)
        break;
      if (header[25] && header[27:26] == plane && header[21:16] == band)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_case_registers_zero();
    spi_expect(REG_CTRL, 16'h0000, "CTRL after reset");
    spi_expect(REG_STATUS, 16'h0000, "STATUS after reset");
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after reset");
    spi_expect(REG_LINES_OUT, 16'h0000, "LINES_OUT after reset");
  endtask

  // Bands cut inside EOFB
  // Each cut band ends its MMR bytes with an EOL and some zeros, and its first
  // pad bit is 1. A lane that counted the pad would find a bad code instead of
  // the missing EOFB. C is placed in lane 0 with its last line ending 22 bits
  // before byte N, so its final restart loads one full word and one partial
  // word. Y's last word is held back until its lane waits at the EOL, so the
  // lane takes the pad bit with a merge rather than with a restart.
  logic [31:0] cut_payload[$];

  task automatic push_link_word(input logic [31:0] value);
    link_words.push_back(value[31:16]);
    link_words.push_back(value[15:0]);
  endtask

  task automatic push_burst(input logic [1:0] plane, input bit first, input bit last, input logic [5:0] band,
                            input logic [1:0] pad);
    push_link_word({4'hA, plane, first, last, 2'b00, band, pad, 7'd0, 7'(cut_payload.size())});
    foreach (cut_payload[i])
      push_link_word(cut_payload[i]);
  endtask

  task automatic push_white_lines(input logic [1:0] plane, input logic [5:0] band, input int count,
                                  input bit band_last);
    for (int line = 0; line < count; line++) begin
      expect_words.push_back({plane, band_last, 1'b1, band, 10'(line)});
      repeat (LINE_WORDS - 1)
        expect_words.push_back({plane, band_last, 1'b0, 16'h0000});
    end
  endtask

  task automatic test_cut_eofb();
    int held_word;
    realtime limit;

    link_words.delete();
    expect_words.delete();

    // C and M stay open, so Y takes lane 2
    cut_payload = '{32'd5};
    push_burst(2'd0, 1'b1, 1'b0, 6'd5, 2'd0);
    cut_payload = '{32'd4};
    push_burst(2'd1, 1'b1, 1'b0, 6'd6, 2'd0);

    // Y: 20 V0 lines and an EOL
    cut_payload = '{32'd5, 32'hFFFF_F001};
    push_burst(2'd2, 1'b1, 1'b0, 6'd7, 2'd0);

    // M: one V0 line and EOFB
    cut_payload = '{32'h8008_0080};
    push_burst(2'd1, 1'b0, 1'b1, 6'd6, 2'd0);

    // C: 18 V0 lines, EOL and ten zeros, then a pad byte of 80
    cut_payload = '{32'hFFFF_C004, 32'h0080_0000};
    push_burst(2'd0, 1'b0, 1'b1, 6'd5, 2'd3);

    // Y: eight zeros, then a pad byte of 80
    held_word = link_words.size();
    cut_payload = '{32'h0080_0000};
    push_burst(2'd2, 1'b0, 1'b1, 6'd7, 2'd3);

    push_white_lines(2'd0, 6'd5, 18, 1'b0);
    push_white_lines(2'd1, 6'd6, 1, 1'b1);
    push_white_lines(2'd2, 6'd7, 20, 1'b0);
    case_counts = '{link_words.size(), expect_words.size(), 39, 0};
    case_bands = count_bands();
    $display("%0t ns: bands cut inside EOFB in lanes 0 and 2", $time);

    power_up();
    check_case_registers_zero();
    arm_expect();
    receiver_start(1'b0);
    link_enable();
    start_link(0, held_word);
    wait (!link_busy);

    // Y's 20th line cannot leave before its lane knows what follows it, so 19 lines and a margin
    // mean that the lane has restarted at the EOL.
    limit = $realtime + decode_budget_ns(39);
    while (lines_received[2] < 19 && $realtime < limit)
      #(100.0);
    #(10000.0);
    if (lines_received[2] != 19)
      fail($sformatf("%0d lines of Y before its last word, expected 19", lines_received[2]));
    start_link(held_word, link_words.size());
    wait_lines(decode_budget_ns(39), "bands cut inside EOFB");
    wait (!link_busy);
    wait_quiet(2000.0);

    spi_expect(REG_BAND_ERROR, 16'h0050, "BAND_ERROR after bands cut inside EOFB");
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after bands cut inside EOFB");
    spi_expect(REG_LINES_OUT, 16'd39, "LINES_OUT after bands cut inside EOFB");
    spi_expect(REG_BANDS_DONE, 16'd3, "BANDS_DONE after bands cut inside EOFB");
    spi_expect_masked(REG_STATUS, 16'h0FFF, 16'h0501, "STATUS after bands cut inside EOFB");
  endtask

  // Codes at the edges of a line
  // C, M, Y and K open together and sit in lanes 0 to 3. M opens its line
  // with VR1 over the all-white reference, so a1 would be 2,049, and a V0
  // follows. Y's data ends after an EOL and nine zeros, one bit short of a
  // bad code, and its first pad bit is 1. K's line is one horizontal mode
  // with the 1792 makeup code.
  task automatic test_edge_codes();
    link_words.delete();
    expect_words.delete();

    cut_payload = '{32'd4};
    push_burst(2'd0, 1'b1, 1'b0, 6'd9, 2'd0);
    cut_payload = '{32'd4};
    push_burst(2'd1, 1'b1, 1'b0, 6'd10, 2'd0);
    cut_payload = '{32'd5, 32'hFFFF_E002};
    push_burst(2'd2, 1'b1, 1'b0, 6'd11, 2'd0);
    cut_payload = '{32'd7};
    push_burst(2'd3, 1'b1, 1'b0, 6'd12, 2'd0);

    // M: VR1, V0, EOFB
    cut_payload = '{32'h7001_0010};
    push_burst(2'd1, 1'b0, 1'b1, 6'd10, 2'd0);

    // C: V0, EOFB
    cut_payload = '{32'h8008_0080};
    push_burst(2'd0, 1'b0, 1'b1, 6'd9, 2'd0);

    // Y: the rest of the nine zeros, then a pad byte of 80
    cut_payload = '{32'h0080_0000};
    push_burst(2'd2, 1'b0, 1'b1, 6'd11, 2'd3);

    // K: horizontal mode with white 1792 + 0 and black 10, V0, EOFB
    cut_payload = '{32'h2020_D424, 32'h0040_0400};
    push_burst(2'd3, 1'b0, 1'b1, 6'd12, 2'd1);

    push_white_lines(2'd0, 6'd9, 1, 1'b1);
    push_white_lines(2'd2, 6'd11, 19, 1'b0);
    expect_words.push_back({2'd3, 1'b1, 1'b1, 6'd12, 10'd0});
    for (int k = 0; k < LINE_WORDS - 1; k++)
      expect_words.push_back({2'd3, 1'b1, 1'b0, k == 112 ? 16'hFFC0 : 16'h0000});
    case_counts = '{link_words.size(), expect_words.size(), 21, 0};
    case_bands = count_bands();
    $display("%0t ns: VR1 onto the line end, EOL and nine zeros, makeup 1792, in lanes 1 to 3", $time);

    power_up();
    check_case_registers_zero();
    run_case(1'b0);
    wait_quiet(2000.0);

    spi_expect(REG_BAND_ERROR, 16'h0042, "BAND_ERROR after the edge codes");
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after the edge codes");
    spi_expect(REG_LINES_OUT, 16'd21, "LINES_OUT after the edge codes");
    spi_expect(REG_BANDS_DONE, 16'd4, "BANDS_DONE after the edge codes");
    spi_expect_masked(REG_STATUS, 16'h0FFF, 16'h0601, "STATUS after the edge codes");
  endtask

  task automatic test_workload(string figure);
    int lines_per_plane;
    real seconds;

    test_decode(case_name, 1'b0);
    lines_per_plane = lines_received[0];
    for (int plane = 1; plane < 4; plane++)
      if (lines_received[plane] < lines_per_plane)
        lines_per_plane = lines_received[plane];
    seconds = (last_word_time - first_word_time) * 1.0e-9;
    if (lines_per_plane == 0 || seconds <= 0.0)
      fail("no throughput measured");
    else
      $display("FIGURE %s %0d", figure, longint'(lines_per_plane / seconds));
  endtask

  // Link rule violations, then a link reset and a good case
  task automatic test_link_rules();
    string bad_cases[2] = '{"short_odd", "short_long"};
    logic [15:0] error_value;

    power_up();
    read_id();
    foreach (bad_cases[i]) begin
      load_case(bad_cases[i]);
      if (case_counts[3] == 0)
        fail($sformatf("%s expects no link error", bad_cases[i]));
      arm_expect();
      for (int plane = 0; plane < 4; plane++)
        plane_lenient[plane] = 1'b1;
      receiver_start(1'b0);
      link_enable();
      start_link(0, link_words.size());

      // The sender gives up once rx_stall has stayed high for 2 us
      while (link_busy && stall_stuck < 200)
        #(100.0);
      stop_link();
      #(2000.0);
      spi_read(REG_LINK_ERROR, error_value);
      if (error_value !== 16'(case_counts[3]))
        fail($sformatf("%s: LINK_ERROR %04h, expected %04h", bad_cases[i], error_value, case_counts[3]));
      spi_expect_masked(REG_STATUS, 16'h0003, 16'h0002, "STATUS after a link error");
      spi_expect(REG_CTRL, 16'h0000, "CTRL after a link error");

      // rx_stall stays high, even with LINK_EN written again
      expect_stall_high = 1'b1;
      link_enable();
      #(3000.0);
      expect_stall_high = 1'b0;
      wait_quiet(1000.0);

      link_reset();
      spi_expect(REG_LINK_ERROR, error_value, "LINK_ERROR after a link reset");
      spi_write(REG_LINK_ERROR, error_value);
      spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after clearing");
    end

    load_case("short");
    run_case(1'b0);
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after the good case");
  endtask

  // Receiver accept at ten phases of rx_clk against core_clk
  // A change of LINK_EN or of the MBIST stop reaches the receiver on a
  // core_clk edge a fixed number of cycles after the edge that set_rx_phase
  // aligns to, so stepping the offset by a tenth of the rx_clk period moves
  // that edge through the whole rx_clk period.
  localparam int PHASE_STEPS = 10;

  // Garbage words sampled at rx_clk edges up to last_sample, with rx_stall ignored
  task automatic send_ignored_until(input realtime last_sample);
    @(posedge rx_clk);
    while ($realtime + RX_PERIOD <= last_sample) begin
      #(RX_DRIVE_DELAY);
      rx_word = 16'(16'hA500 + $urandom_range(0, 255));
      rx_valid = 1'b1;
      @(posedge rx_clk);
    end
    #(RX_DRIVE_DELAY);
    rx_valid = 1'b0;
  endtask

  task automatic wait_mbist_done(input realtime start);
    logic [159:0] status = '0;
    tap_instruction(IR_MBIST_STATUS);
    while (status[0] !== 1'b1 && $realtime - start < 50000 * core_period)
      mbist_status(status);
    if (status[0] !== 1'b1)
      fail("MBIST not done within 50,000 core_clk cycles");
  endtask

  task automatic test_accept_phases();
    int pause[PHASE_STEPS];
    int sent = 0;
    real offset;
    realtime enable_edge;
    realtime start;
    logic [159:0] captured;

    power_up();
    read_id();

    // LINK_EN cleared and set again around a paused stream
    // The stream pauses on a 32-bit word boundary, mostly inside a burst, and
    // resumes with the next word once rx_stall falls. Words sent up to the
    // 24th SCK edge of the write that sets LINK_EN again must be ignored.
    $display("%0t ns: LINK_EN cleared and set at %0d phases of rx_clk", $time, PHASE_STEPS);
    load_case("short");
    for (int step = 0; step < PHASE_STEPS; step++)
      pause[step] = 2 * ((step + 1) * link_words.size() / (2 * (PHASE_STEPS + 1)));
    arm_expect();
    receiver_start(1'b0);
    link_enable();
    for (int step = 0; step < PHASE_STEPS; step++) begin
      offset = step * RX_PERIOD / PHASE_STEPS + 0.37;
      send_link(sent, pause[step]);
      sent = pause[step];
      #(200.0);

      set_rx_phase(offset);
      spi_write(REG_CTRL, 16'h0000);
      if (rx_stall !== 1'b1)
        fail($sformatf("rx_stall low after LINK_EN was cleared, offset %0.2f ns", offset));
      expect_stall_high = 1'b1;
      send_ignored_words(12);

      set_rx_phase(offset);
      enable_edge = $realtime + 100.0 + 23 * 2 * SPI_PHASE;
      fork
        spi_write(REG_CTRL, 16'h0001);
        begin
          send_ignored_until(enable_edge);
          expect_stall_high = 1'b0;
        end
      join
    end
    send_link(sent, link_words.size());
    wait_lines(decode_budget_ns(case_counts[2]), "LINK_EN sweep");
    wait_quiet(2000.0);
    check_case_registers();

    // MBIST stop at each phase, at a different point of the stream
    // Lines that left before the stop must be right, the line in progress
    // must complete, and after the link reset every word of the next stream
    // must arrive. LINK_ERROR counts over the whole sweep.
    $display("%0t ns: MBIST stop at %0d phases of rx_clk", $time, PHASE_STEPS);
    for (int step = 0; step < PHASE_STEPS; step++) begin
      offset = step * RX_PERIOD / PHASE_STEPS + 0.37;
      load_case("short");
      arm_expect();
      for (int plane = 0; plane < 4; plane++)
        plane_lenient[plane] = 1'b1;
      receiver_start(1'b0);
      tap_instruction(IR_MBIST_CTRL);
      start_link(0, link_words.size());
      wait (link_sent >= 40 + 24 * step);

      // Update-DR loads the start on the falling edge of tck
      fork
        tap_dr(1, 160'h1, captured);
        begin
          wait (tap_state == UPDATE_DR);
          @(negedge tck);
          set_rx_phase(offset);
        end
      join
      start = last_update_dr + TCK_PERIOD / 2.0;
      #(500.0);
      expect_stall_high = 1'b1;
      spi_expect_masked(REG_CTRL, 16'h0001, 16'h0000, "CTRL after an MBIST stop");
      stop_link();
      send_ignored_words(12);
      wait_mbist_done(start);
      wait (!in_line);

      link_reset();
      send_ignored_words(6);
      expect_stall_high = 1'b0;
      load_case("short");
      run_case(1'b0);
    end
    wait_quiet(2000.0);
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after the accept sweep");
    spi_expect(REG_BAND_ERROR, 16'h0000, "BAND_ERROR after the accept sweep");
  endtask

  // Five unfinished bands of one plane
  // The output is held, so no band finishes. M0, K1 and Y1 hold the lanes of
  // plane C's previous bands open, so C0 to C3 land in lanes 0 to 3 and fill
  // C's plane list in the merger. C4's first burst must then wait, with the
  // bursts behind it in the FIFO, until C0 has left. The chip does not check
  // link rule 2, so the order of these bursts is free. Every line is white,
  // coded as one V0, and every band ends in EOFB.
  function automatic int white_band(input int lines, output logic [31:0] payload[$]);
    int bytes = (lines + 24 + 7) / 8;
    int words = (4 + bytes + 3) / 4;
    logic [127:0] bits = '0;
    for (int k = 0; k < lines; k++)
      bits[127 - k] = 1'b1;
    bits[127 - lines - 11] = 1'b1;
    bits[127 - lines - 23] = 1'b1;
    payload = '{32'(bytes)};
    for (int k = 1; k < words; k++)
      payload.push_back(bits[127 - 32 * (k - 1) -: 32]);
    return 4 * words - 4 - bytes;
  endfunction

  task automatic push_band_burst(input logic [1:0] plane, input logic [5:0] band, input int lines, input int start,
                                 input int count);
    logic [31:0] payload[$];
    int pad = white_band(lines, payload);
    bit last = start + count == payload.size();
    cut_payload = payload[start:start + count - 1];
    push_burst(plane, start == 0, last, band, last ? 2'(pad) : 2'd0);
    if (start == 0)
      for (int line = 0; line < lines; line++) begin
        expect_words.push_back({plane, line == lines - 1, 1'b1, band, 10'(line)});
        repeat (LINE_WORDS - 1)
          expect_words.push_back({plane, line == lines - 1, 1'b0, 16'h0000});
      end
  endtask

  task automatic test_plane_list();
    int held;
    realtime limit;
    logic [15:0] tag;

    link_words.delete();
    expect_words.delete();
    expect_band_error = 32'h0;
    push_band_burst(2'd0, 6'd0, 1, 0, 2);
    push_band_burst(2'd1, 6'd0, 12, 0, 2);
    push_band_burst(2'd2, 6'd0, 3, 0, 2);
    push_band_burst(2'd3, 6'd0, 1, 0, 2);
    push_band_burst(2'd0, 6'd1, 1, 0, 2);
    push_band_burst(2'd3, 6'd1, 12, 0, 1);
    push_band_burst(2'd3, 6'd1, 12, 1, 1);
    push_band_burst(2'd0, 6'd2, 1, 0, 2);
    push_band_burst(2'd2, 6'd1, 12, 0, 2);
    push_band_burst(2'd0, 6'd3, 1, 0, 2);
    held = link_words.size();
    push_band_burst(2'd0, 6'd4, 1, 0, 2);
    push_band_burst(2'd1, 6'd0, 12, 2, 1);
    push_band_burst(2'd3, 6'd1, 12, 2, 1);
    push_band_burst(2'd3, 6'd2, 4, 0, 1);
    push_band_burst(2'd3, 6'd2, 4, 1, 1);
    push_band_burst(2'd2, 6'd1, 12, 2, 1);
    case_counts = '{link_words.size(), expect_words.size(), expect_words.size() / LINE_WORDS, 0};
    case_bands = count_bands();
    $display("%0t ns: five bands of plane C against its plane list, %0d link words, %0d lines, %0d bands", $time,
             link_words.size(), case_counts[2], case_bands);

    power_up();
    read_id();
    arm_expect();
    receiver_start(1'b0);
    out_stall = 1'b1;
    link_enable();

    // Up to C3 nothing waits, so the FIFO drains
    start_link(0, held);
    limit = $realtime + 20000.0;
    while (link_busy && $realtime < limit)
      #(100.0);
    #(2000.0);
    if (link_busy || rx_stall !== 1'b0)
      fail($sformatf("link held before C4: %0d of %0d words sent, rx_stall %b", link_sent, held, rx_stall));
    stop_link();

    // C4 and the bursts behind it stay in the FIFO while the output is held
    start_link(held, link_words.size());
    #(3000.0);
    expect_stall_high = 1'b1;
    for (int lane = 0; lane < lanes; lane++) begin
      spi_read(REG_LANE_TAG + 7'(lane), tag);
      if (tag[8] === 1'b1 && tag[7:0] === 8'h04)
        fail($sformatf("lane %0d took C4 while C's plane list was full", lane));
    end
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR while C4 waits");
    #(5000.0);
    expect_stall_high = 1'b0;
    if (lines_pending() != case_counts[2])
      fail("a line left while out_stall was held");
    $display("%0t ns: output released, %0d of %0d link words sent", $time, link_sent, link_words.size());
    out_stall = 1'b0;

    wait_lines(decode_budget_ns(case_counts[2]), "plane list");
    wait (!link_busy);
    wait_quiet(2000.0);
    check_case_registers();
    spi_expect_masked(REG_STATUS, 16'h0FFF, 16'h0001, "STATUS after the plane list case");
  endtask

  // Bands with no lines in idle lanes
  // Each lane first decodes one line, and once the output has been quiet for
  // 2 us it gets a band that is EOFB alone. The lane then has no line waiting
  // at the merger, so the band-end marker is the last work that it does
  // before its clock stops again.
  task automatic test_empty_bands();
    int opened;
    int first_done;
    int empty_done;
    int received;
    logic [15:0] bands;
    realtime limit;

    link_words.delete();
    expect_words.delete();
    expect_band_error = 32'h0;
    for (int plane = 0; plane < 4; plane++)
      push_band_burst(2'(plane), 6'd0, 1, 0, 1);
    opened = link_words.size();
    for (int plane = 0; plane < 4; plane++)
      push_band_burst(2'(plane), 6'd0, 1, 1, 1);
    first_done = link_words.size();
    for (int plane = 0; plane < 4; plane++)
      push_band_burst(2'(plane), 6'd1, 0, 0, 2);
    empty_done = link_words.size();
    for (int plane = 0; plane < 4; plane++)
      push_band_burst(2'(plane), 6'd2, 1, 0, 2);
    case_counts = '{link_words.size(), expect_words.size(), 8, 0};
    case_bands = count_bands();
    $display("%0t ns: bands with no lines in idle lanes", $time);

    power_up();
    check_case_registers_zero();
    arm_expect();
    receiver_start(1'b0);
    link_enable();

    // One line in every lane
    send_link(0, opened);
    send_link(opened, first_done);
    limit = $realtime + decode_budget_ns(4);
    do begin
      #(100.0);
      received = 0;
      foreach (lines_received[plane])
        received += lines_received[plane];
    end while (received < 4 && $realtime < limit);
    wait_quiet(2000.0);
    spi_expect(REG_BANDS_DONE, 16'd4, "BANDS_DONE after one line in every lane");
    for (int lane = 0; lane < 4; lane++)
      spi_expect(REG_LANE_TAG + 7'(lane), 16'(lane << 6), "LANE_TAG after one line in every lane");

    // EOFB alone, to lanes whose clocks have stopped
    // We count the bands before the last four are sent, because their words
    // would wake a lane that still holds its marker.
    send_link(first_done, empty_done);
    limit = $realtime + 20000.0;
    do
      spi_read(REG_BANDS_DONE, bands);
    while (bands !== 16'd8 && $realtime < limit);
    if (bands !== 16'd8)
      fail($sformatf("BANDS_DONE reads %0d 20 us after four bands with no lines were sent to idle lanes, expected 8",
                     bands));
    for (int lane = 0; lane < 4; lane++)
      spi_expect(REG_LANE_TAG + 7'(lane), 16'(lane << 6 | 1), "LANE_TAG after a band with no lines");
    spi_expect(REG_LINES_OUT, 16'd4, "LINES_OUT after the bands with no lines");

    // One more line in every lane
    send_link(empty_done, link_words.size());
    wait_lines(decode_budget_ns(4), "bands after the bands with no lines");
    wait_quiet(2000.0);
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after the bands with no lines");
    spi_expect(REG_LINES_OUT, 16'd8, "LINES_OUT after the bands with no lines");
    spi_expect(REG_BANDS_DONE, 16'd12, "BANDS_DONE after the bands with no lines");
    spi_expect_masked(REG_STATUS, 16'h0FFF, 16'h0001, "STATUS after the bands with no lines");
  endtask

  function automatic string sweep_text(input logic [15:0] results[$]);
    string text = "";
    foreach (results[i])
      text = {text, results[i][1] ? "1" : "0"};
    return text;
  endfunction

  // Registers through SPI
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] results[$];
    logic [6:0] read_only[4] = '{REG_STATUS, REG_LINES_OUT, REG_BANDS_DONE, REG_LANE_TAG};
    logic [6:0] unlisted[4] = '{7'h0C, 7'h10, 7'h41, 7'h7F};
    real offsets[9] = '{-2000.0, -60.0, -30.0, -15.0, 0.0, 15.0, 30.0, 60.0, 2000.0};

    power_up();
    read_id();

    // Reset values
    spi_expect(REG_CTRL, 16'h0000, "CTRL reset value");
    spi_expect(REG_RESET, 16'h0000, "RESET reset value");
    spi_expect(REG_STATUS, 16'h0000, "STATUS reset value");
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR reset value");
    spi_expect(REG_BAND_ERROR, 16'h0000, "BAND_ERROR reset value");
    spi_expect(REG_LINES_OUT, 16'h0000, "LINES_OUT reset value");
    spi_expect(REG_BANDS_DONE, 16'h0000, "BANDS_DONE reset value");
    for (int lane = 0; lane < lanes; lane++)
      spi_expect(REG_LANE_TAG + 7'(lane), 16'h0000, "LANE_TAG reset value");

    // Read-only registers ignore writes
    spi_read(REG_ID, value);
    spi_write(REG_ID, ~value);
    spi_expect(REG_ID, value, "ID after a write");
    foreach (read_only[i]) begin
      spi_write(read_only[i], 16'hFFFF);
      spi_expect(read_only[i], 16'h0000, "read-only register after a write");
    end
    spi_write(REG_LINK_ERROR, 16'hFFFF);
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after clearing nothing");

    // CTRL is read-write, RESET reads 0
    spi_write(REG_CTRL, 16'hFFFF);
    spi_expect(REG_CTRL, 16'h0001, "CTRL after writing ones");
    spi_expect_masked(REG_STATUS, 16'h0001, 16'h0001, "STATUS.LINK_EN");
    spi_write(REG_CTRL, 16'h0000);
    spi_expect(REG_CTRL, 16'h0000, "CTRL after writing zero");
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_RESET, 16'h0001);
    spi_expect(REG_RESET, 16'h0000, "RESET after a write");
    spi_expect(REG_CTRL, 16'h0000, "CTRL after a link reset");

    // Unlisted addresses read 0 and change nothing
    foreach (unlisted[i])
      if (unlisted[i] >= REG_LANE_TAG + 7'(lanes)) begin
        spi_write(unlisted[i], 16'hFFFF);
        spi_expect(unlisted[i], 16'h0000, "unlisted address");
      end
    spi_expect(REG_CTRL, 16'h0000, "CTRL after writes to unlisted addresses");

    // Frames cut short write nothing
    spi_frame(1'b0, REG_CTRL, 16'h0001, value, 23);
    spi_frame(1'b0, REG_CTRL, 16'h0001, value, 9);
    spi_expect(REG_CTRL, 16'h0000, "CTRL after cut frames");
    spi_frame(1'b1, REG_ID, 16'h0000, value, 12);
    read_id();

    // A header with a bad marker sets bit 0, and a link reset keeps the bit
    link_words = '{16'h5200, 16'h0001, 16'h0000, 16'h0000};
    link_enable();
    start_link(0, link_words.size());
    wait (!link_busy);
    #(1000.0);
    spi_expect(REG_LINK_ERROR, 16'h0001, "LINK_ERROR after a bad marker");
    spi_expect(REG_CTRL, 16'h0000, "CTRL after a link error");

    // Clear bits 0 and 1 while a length-0 header sets bit 1, swept across the write
    // The header is sampled about one rx_clk cycle after send_link starts.
    foreach (offsets[i]) begin
      link_reset();
      link_enable();
      wait (rx_stall === 1'b0);
      link_words = '{16'hA600, 16'h0000};
      fork
        spi_write(REG_LINK_ERROR, 16'h0003);
        begin
          #(100.0 + 23 * 2 * SPI_PHASE + offsets[i]);
          send_link(0, 2);
        end
      join
      #(3500.0);
      spi_read(REG_LINK_ERROR, value);
      results.push_back(value);
      if (value[0] !== 1'b0)
        fail($sformatf("LINK_ERROR bit 0 not cleared (%04h)", value));
      if (value[15:2] !== 14'h0)
        fail($sformatf("LINK_ERROR %04h has bits that nothing set", value));
      spi_write(REG_LINK_ERROR, 16'h00FF);
    end
    $display("LINK_ERROR bit 1 across the sweep: %s", sweep_text(results));
    if (results[0][1] !== 1'b0 || results[results.size() - 1][1] !== 1'b1)
      fail("LINK_ERROR bit 1 set by an old error or lost after the clear");
    for (int i = 1; i < results.size(); i++)
      if (results[i][1] < results[i - 1][1])
        fail("LINK_ERROR bit 1 lost by a clear that ended before the error");

    // Test mode blocks the SPI resets
    link_reset();
    link_enable();
    rx_upper_drive = 1'b0;
    test_mode = 1'b1;
    #(200.0);
    spi_write(REG_RESET, 16'h001F);
    #(500.0);
    spi_expect(REG_CTRL, 16'h0001, "CTRL after a RESET write in test mode");
    spi_expect_masked(REG_STATUS, 16'h0001, 16'h0001, "STATUS.LINK_EN after a RESET write in test mode");

    // Shift setting with the link idle. scan_en opens every lane clock
    // gate, which only tb/clock_check.sv can see at RTL. On the netlist the
    // chains shift and every flop loses its state, so rst_n follows, as it
    // does after a scan test.
    scan_en = 1'b1;
    #(1000.0);
    scan_en = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    #(200.0);
    rx_upper_drive = 1'b1;
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(300.0);
    link_enable();
    spi_write(REG_RESET, 16'h0001);
    #(500.0);
    spi_expect(REG_CTRL, 16'h0000, "CTRL after a RESET write in function");

    // Registers count a decoded case
    load_case("short");
    run_case(1'b0);
    wait_quiet(1000.0);
    check_case_registers();
  endtask

  // Boundary scan and the TAP registers
  logic [BOUNDARY_LENGTH-1:0] pins_seen;
  logic [BOUNDARY_LENGTH-1:0] output_cells_mask;

  task automatic read_pins();
    pins_seen = '0;
    pins_seen[BS_RX_CLK] = rx_clk;
    pins_seen[BS_RX_VALID] = rx_valid;
    pins_seen[BS_RX_LOW +: 8] = rx_data[7:0];
    pins_seen[BS_RX_HIGH +: 8] = rx_data[15:8];
    pins_seen[BS_RX_STALL] = rx_stall;
    pins_seen[BS_OUT_DATA +: 16] = out_data;
    pins_seen[BS_OUT_CLK] = out_clk;
    pins_seen[BS_OUT_VALID] = out_valid;
    pins_seen[BS_OUT_STALL] = out_stall;
    pins_seen[BS_OUT_PLANE +: 2] = out_plane;
    pins_seen[BS_OUT_HEADER] = out_header;
    pins_seen[BS_BAND_LAST] = out_band_last;
    pins_seen[BS_CORE_CLK] = core_clk;
    pins_seen[BS_RST_N] = rst_n;
    pins_seen[BS_SPI_SCK] = spi_sck;
    pins_seen[BS_SPI_CS_N] = spi_cs_n;
    pins_seen[BS_SPI_MOSI] = spi_mosi;
    pins_seen[BS_SPI_MISO] = spi_miso;
    pins_seen[BS_TEST_MODE] = test_mode;
    pins_seen[BS_SCAN_EN] = scan_en;
  endtask

  task automatic drive_inputs(input logic [BOUNDARY_LENGTH-1:0] pattern);
    rx_clk = pattern[BS_RX_CLK];
    rx_valid = pattern[BS_RX_VALID];
    rx_word = {pattern[BS_RX_HIGH +: 8], pattern[BS_RX_LOW +: 8]};
    out_stall = pattern[BS_OUT_STALL];
    core_clk = pattern[BS_CORE_CLK];
    rst_n = pattern[BS_RST_N];
    spi_sck = pattern[BS_SPI_SCK];
    spi_cs_n = pattern[BS_SPI_CS_N];
    spi_mosi = pattern[BS_SPI_MOSI];
    scan_en = pattern[BS_SCAN_EN];
  endtask

  function automatic logic [BOUNDARY_LENGTH-1:0] output_cells();
    logic [BOUNDARY_LENGTH-1:0] mask = '0;
    mask[BS_RX_STALL] = 1'b1;
    mask[BS_OUT_DATA +: 16] = '1;
    mask[BS_OUT_CLK] = 1'b1;
    mask[BS_OUT_VALID] = 1'b1;
    mask[BS_OUT_PLANE +: 2] = '1;
    mask[BS_OUT_HEADER] = 1'b1;
    mask[BS_BAND_LAST] = 1'b1;
    mask[BS_SPI_MISO] = 1'b1;
    return mask;
  endfunction

  task automatic compare_cells(input string what, input logic [BOUNDARY_LENGTH-1:0] got,
                               input logic [BOUNDARY_LENGTH-1:0] expected, input logic [BOUNDARY_LENGTH-1:0] mask);
    for (int i = 0; i < BOUNDARY_LENGTH; i++)
      if (mask[i] && got[i] !== expected[i])
        fail($sformatf("%s: boundary cell %0d is %b, expected %b", what, i, got[i], expected[i]));
  endtask

  // The pins in the mask must follow the pulls, which the bench alone may not drive.
  task automatic check_rx_released(input string what, input logic [15:0] pins);
    rx_pull = 16'hFFFF;
    #1.0;
    if ((rx_data & pins) !== pins)
      fail($sformatf("%s: rx_data driven low (%04h, pins %04h)", what, rx_data, pins));
    rx_pull = 16'h0000;
    #1.0;
    if ((rx_data & pins) !== 16'h0000)
      fail($sformatf("%s: rx_data driven high (%04h, pins %04h)", what, rx_data, pins));
  endtask

  function automatic logic [15:0] link_cells(input logic [BOUNDARY_LENGTH-1:0] cells);
    return {cells[BS_RX_HIGH +: 8], cells[BS_RX_LOW +: 8]};
  endfunction

  task automatic expect_rx_driven(input string what, input logic [15:0] pins, input logic [15:0] expected);
    if ((rx_data & pins) !== (expected & pins))
      fail($sformatf("%s: rx_data is %04h, expected %04h on pins %04h", what, rx_data, expected, pins));
  endtask

  task automatic test_tap();
    logic [159:0] captured;
    logic [BOUNDARY_LENGTH-1:0] inputs_a;
    logic [BOUNDARY_LENGTH-1:0] inputs_b;
    logic [BOUNDARY_LENGTH-1:0] drive_a;
    logic [BOUNDARY_LENGTH-1:0] drive_b;
    logic [BOUNDARY_LENGTH-1:0] drive_c;
    logic [BOUNDARY_LENGTH-1:0] input_mask;
    logic [BOUNDARY_LENGTH-1:0] outputs;
    logic [3:0] bypass_codes[3] = '{IR_BYPASS, 4'b1010, 4'b0111};
    logic [BOUNDARY_LENGTH-1:0] link_mask;

    power_up();

    // Nothing but the bench drives rx_data in function
    rx_upper_drive = 1'b0;
    rx_lower_drive = 1'b0;
    #(1.0);
    check_rx_released("function", 16'hFFFF);
    rx_upper_drive = 1'b1;
    rx_lower_drive = 1'b1;

    // IDCODE after trst_n, then after five TMS-high cycles
    check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after five TMS-high cycles");

    // BYPASS delays by one bit and captures 0, for 1111 and an unused code
    foreach (bypass_codes[i]) begin
      tap_instruction(bypass_codes[i]);
      tap_dr(40, 160'h5_3C96_A5E1, captured);
      if (captured[0] !== 1'b0 || captured[39:1] !== 39'h5_3C96_A5E1)
        fail($sformatf("BYPASS under %04b shifted out %010h", bypass_codes[i], captured[39:0]));
    end

    // SAMPLE/PRELOAD with every clock stopped, so that the pins hold still
    core_run = 1'b0;
    rx_run = 1'b0;
    #(50.0);
    output_cells_mask = output_cells();
    input_mask = ~output_cells_mask;
    input_mask[BS_RX_LOW_EN] = 1'b0;
    input_mask[BS_RX_HIGH_EN] = 1'b0;
    inputs_a = 52'hB_2E5C_96F0_5A5A & input_mask;
    inputs_a[BS_TEST_MODE] = 1'b0;
    inputs_b = ~inputs_a & input_mask;
    inputs_b[BS_TEST_MODE] = 1'b0;
    link_mask = '0;
    link_mask[BS_RX_LOW +: 8] = '1;
    link_mask[BS_RX_HIGH +: 8] = '1;

    tap_instruction(IR_SAMPLE);
    drive_inputs(inputs_a);
    #(20.0);
    read_pins();
    outputs = pins_seen;
    drive_a = 52'h5_6A39_C3A5_9C35;
    drive_a[BS_RX_LOW_EN] = 1'b1;
    drive_a[BS_RX_HIGH_EN] = 1'b1;
    tap_dr(BOUNDARY_LENGTH, 160'(drive_a), captured);
    compare_cells("SAMPLE inputs", captured[BOUNDARY_LENGTH-1:0], inputs_a, input_mask);
    compare_cells("SAMPLE outputs", captured[BOUNDARY_LENGTH-1:0], outputs, output_cells_mask);
    if (captured[BS_RX_LOW_EN] !== 1'b0 || captured[BS_RX_HIGH_EN] !== 1'b0)
      fail("SAMPLE captured an rx_data enable at 1 in function");
    rx_upper_drive = 1'b0;
    rx_lower_drive = 1'b0;
    check_rx_released("SAMPLE/PRELOAD with both control cells preloaded at 1", 16'hFFFF);
    rx_upper_drive = 1'b1;
    rx_lower_drive = 1'b1;

    // In test mode the chip drives rx_data[15:8] and leaves the scan inputs
    // alone, and the cells capture whatever is on the pins.
    rx_upper_drive = 1'b0;
    drive_inputs(inputs_b);
    test_mode = 1'b1;
    #(20.0);
    rx_lower_drive = 1'b0;
    check_rx_released("test mode", 16'h00FF);
    rx_lower_drive = 1'b1;
    #(1.0);
    read_pins();
    tap_dr(BOUNDARY_LENGTH, 160'(drive_a), captured);
    compare_cells("SAMPLE inputs in test mode", captured[BOUNDARY_LENGTH-1:0], pins_seen, input_mask);
    compare_cells("SAMPLE outputs in test mode", captured[BOUNDARY_LENGTH-1:0], pins_seen, output_cells_mask);
    if (captured[BS_TEST_MODE] !== 1'b1)
      fail("SAMPLE did not capture test_mode at 1");
    if (captured[BS_RX_LOW_EN] !== 1'b0 || captured[BS_RX_HIGH_EN] !== 1'b1)
      fail($sformatf("SAMPLE in test mode captured the rx_data enables as %b%b, expected 10",
                     captured[BS_RX_HIGH_EN], captured[BS_RX_LOW_EN]));
    test_mode = 1'b0;
    #(20.0);

    // EXTEST drives the preloaded outputs, and both link bytes with their control cells at 1
    rx_upper_drive = 1'b0;
    rx_lower_drive = 1'b0;
    tap_instruction(IR_EXTEST);
    #(20.0);
    read_pins();
    compare_cells("EXTEST outputs", pins_seen, drive_a, output_cells_mask);
    expect_rx_driven("EXTEST with both control cells at 1", 16'hFFFF, link_cells(drive_a));

    // The low byte alone, with a new pattern. The link cells capture what the
    // chip drove before.
    drive_b = ~drive_a;
    drive_b[BS_RX_LOW_EN] = 1'b1;
    drive_b[BS_RX_HIGH_EN] = 1'b0;
    drive_inputs(inputs_a);
    #(20.0);
    tap_dr(BOUNDARY_LENGTH, 160'(drive_b), captured);
    compare_cells("EXTEST inputs", captured[BOUNDARY_LENGTH-1:0], inputs_a, input_mask & ~link_mask);
    compare_cells("EXTEST link capture", captured[BOUNDARY_LENGTH-1:0], drive_a, link_mask);
    #(20.0);
    read_pins();
    compare_cells("EXTEST outputs", pins_seen, drive_b, output_cells_mask);
    expect_rx_driven("EXTEST with the rx_data[7:0] control cell at 1", 16'h00FF, link_cells(drive_b));
    check_rx_released("EXTEST with the rx_data[15:8] control cell at 0", 16'hFF00);

    // Both control cells at 0, with the bench on the upper byte
    rx_upper_drive = 1'b1;
    drive_c = drive_a;
    drive_c[BS_RX_LOW_EN] = 1'b0;
    drive_c[BS_RX_HIGH_EN] = 1'b0;
    drive_inputs(inputs_b);
    #(20.0);
    tap_dr(BOUNDARY_LENGTH, 160'(drive_c), captured);
    compare_cells("EXTEST inputs", captured[BOUNDARY_LENGTH-1:0], inputs_b, input_mask & ~link_mask);
    compare_cells("EXTEST link capture", captured[BOUNDARY_LENGTH-1:0], {inputs_b[BOUNDARY_LENGTH-1:BS_RX_HIGH], drive_b[BS_RX_HIGH-1:0]},
                  link_mask);
    #(20.0);
    read_pins();
    compare_cells("EXTEST outputs", pins_seen, drive_c, output_cells_mask);
    check_rx_released("EXTEST with the rx_data[7:0] control cell at 0", 16'h00FF);

    // Inputs again, with both link bytes driven by the bench
    rx_lower_drive = 1'b1;
    drive_inputs(inputs_a);
    #(20.0);
    tap_dr(BOUNDARY_LENGTH, 160'(drive_c), captured);
    compare_cells("EXTEST inputs", captured[BOUNDARY_LENGTH-1:0], inputs_a, input_mask);

    // Another instruction releases the link pins, although the update stage
    // still holds both control cells at 1.
    rx_upper_drive = 1'b0;
    rx_lower_drive = 1'b0;
    tap_dr(BOUNDARY_LENGTH, 160'(drive_a), captured);
    #(20.0);
    expect_rx_driven("EXTEST before the instruction change", 16'hFFFF, link_cells(drive_a));
    tap_instruction(IR_SAMPLE);
    #(20.0);
    check_rx_released("SAMPLE/PRELOAD after EXTEST", 16'hFFFF);
    rx_upper_drive = 1'b1;
    rx_lower_drive = 1'b1;

    // Leaving EXTEST gives the pins back to the core
    tap_reset_by_tms();
    drive_inputs('0);
    spi_cs_n = 1'b1;
    core_run = 1'b1;
    rx_run = 1'b1;
    #(200.0);
    rst_n = 1'b1;
    #(500.0);
    if (rx_stall !== 1'b1 || out_valid !== 1'b0)
      fail("rx_stall or out_valid wrong after leaving EXTEST");
    check_idcode("after EXTEST");

    // MBIST_CTRL captures running at 0, MBIST_STATUS is all 0 before a run
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, '0, captured);
    if (captured[0] !== 1'b0)
      fail("MBIST_CTRL captures running before a run");
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(MBIST_LENGTH, '0, captured);
    if (captured[MBIST_LENGTH-1:0] !== '0)
      fail($sformatf("MBIST_STATUS before a run reads %h", captured[MBIST_LENGTH-1:0]));

    // trst_n selects IDCODE again
    tap_instruction(IR_BYPASS);
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    tap_state = TLR;
    tap_move(1'b0);
    check_idcode("after a second trst_n");

    // The core still decodes
    load_case("short");
    run_case(1'b0);
  endtask

  // MBIST through the TAP in mid-traffic
  task automatic mbist_status(output logic [159:0] value);
    tap_dr(MBIST_LENGTH, '0, value);
  endtask

  task automatic test_mbist();
    logic [159:0] status;
    logic [159:0] captured;
    realtime start;
    bit done = 1'b0;

    load_case(case_name);
    power_up();
    read_id();
    tap_instruction(IR_MBIST_CTRL);
    arm_expect();
    receiver_start(1'b0);
    link_enable();
    start_link(0, link_words.size());

    // Start in the middle of a line
    while (!(in_line && line_buffer.size() > 10))
      #(core_period);
    tap_dr(1, 160'h1, captured);
    start = last_update_dr + TCK_PERIOD / 2.0;
    out_stall = 1'b1;
    output_closed = 1'b1;
    output_closed_grace = start + 200.0;
    $display("MBIST started at %0t ns, %0d lines received", $time, lines_received[0] + lines_received[1] +
             lines_received[2] + lines_received[3]);

    // LINK_EN clears at the start, before the line ends
    // We hold out_stall so that the merger cannot finish its line while we read.
    #(500.0);
    expect_stall_high = 1'b1;
    spi_expect_masked(REG_CTRL, 16'h0001, 16'h0000, "CTRL while MBIST waits for the line");
    spi_expect_masked(REG_STATUS, 16'h0009, 16'h0008, "STATUS while MBIST waits for the line");
    if (!in_line)
      fail("line ended while out_stall was held");
    out_stall = 1'b0;
    wait (!in_line);
    #(3 * core_period);
    expect_output_idle = 1'b1;
    stop_link();

    // A second start and a RESET write are ignored while it runs
    tap_dr(1, 160'h1, captured);
    if (captured[0] !== 1'b1)
      fail("MBIST_CTRL does not capture running");
    spi_expect_masked(REG_STATUS, 16'h000B, 16'h0008, "STATUS while MBIST runs");
    spi_expect(REG_CTRL, 16'h0000, "CTRL while MBIST runs");
    spi_write(REG_RESET, 16'h001F);

    // Poll until done, at most 50,000 core_clk cycles
    tap_instruction(IR_MBIST_STATUS);
    while (!done && $realtime - start < 50000 * core_period) begin
      mbist_status(status);
      done = status[0];
    end
    $display("MBIST done after at most %0d core_clk cycles", longint'(($realtime - start) / core_period));
    if (!done)
      fail("MBIST not done within 50,000 core_clk cycles");
    if (status[1] !== 1'b0)
      fail("MBIST running and done together");
    if (status[14:2] !== 13'h0)
      fail($sformatf("MBIST fail flags %04h", status[14:2]));
    if (status[133:15] !== '0)
      fail($sformatf("MBIST failing addresses or spare bits not 0: %h", status[133:15]));

    spi_expect_masked(REG_STATUS, 16'h000F, 16'h0004, "STATUS after MBIST");
    #(2000.0);
    expect_stall_high = 1'b0;
    expect_output_idle = 1'b0;

    // A link reset releases the data path
    link_reset();
    spi_expect_masked(REG_STATUS, 16'h000F, 16'h0000, "STATUS after the link reset");
    output_closed = 1'b0;
    load_case("short");
    run_case(1'b0);
  endtask

  // rst_n in an MBIST run
  // rst_n ends the run, and the start request, still high from its
  // Update-DR, must not start another.
  task automatic test_mbist_reset();
    logic [159:0] status;
    logic [159:0] captured;

    wait_quiet(1000.0);
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 160'h1, captured);
    #(500.0);
    expect_stall_high = 1'b1;
    expect_output_idle = 1'b1;
    #(10000.0);
    spi_expect_masked(REG_STATUS, 16'h000B, 16'h0008, "STATUS in an MBIST run before rst_n");
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(300.0);
    spi_expect(REG_STATUS, 16'h0000, "STATUS after rst_n in an MBIST run");
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status[MBIST_LENGTH-1:0] !== '0)
      fail($sformatf("MBIST_STATUS after rst_n in a run: %h", status[MBIST_LENGTH-1:0]));
    expect_stall_high = 1'b0;
    expect_output_idle = 1'b0;
    load_case("short");
    run_case(1'b0);
  endtask

  // Resets
  task automatic cut_traffic(input real earliest_ns, input real latest_ns);
    load_case(case_name);
    arm_expect();
    for (int plane = 0; plane < 4; plane++)
      plane_lenient[plane] = 1'b1;
    cut_allowed = 1'b1;
    receiver_start(1'b0);
    start_link(0, link_words.size());
    #($urandom_range(int'(earliest_ns), int'(latest_ns)) + 0.29);
  endtask

  // The sender waits for rx_stall to fall, so its first word goes out in the first cycle after LINK_EN is set.
  task automatic good_case_after(input string what);
    stop_link();
    wait_quiet(500.0);
    expect_stall_high = 1'b0;
    expect_output_idle = 1'b0;
    cut_allowed = 1'b0;
    load_case("short");
    arm_expect();
    receiver_start(1'b0);
    start_link(0, link_words.size());
    link_enable();
    wait_lines(decode_budget_ns(case_counts[2]), what);
    wait (!link_busy);
  endtask

  // rst_n at its minimum length, released at a chosen offset after an rx_clk rising edge
  task automatic pulse_rst_n(input real release_offset);
    rst_n = 1'b0;
    link_abort = 1'b1;
    #(1.0);
    expect_stall_high = 1'b1;
    expect_output_idle = 1'b1;
    #(99.0);
    @(posedge rx_clk);
    #(release_offset);
    rst_n = 1'b1;
  endtask

  task automatic after_rst_n(input string what);
    logic [15:0] value;
    spi_read(REG_CTRL, value);
    if (value !== 16'h0000)
      fail($sformatf("CTRL reads %04h in the first frame %s", value, what));
    send_ignored_words(6);
  endtask

  task automatic test_resets();
    logic [159:0] captured;
    logic [15:0] tag;
    int lane;
    int split = -1;
    real offsets[5] = '{0.4, 2.3, 4.9, 7.1, 9.6};

    power_up();
    read_id();

    $display("%0t ns: rst_n alone in mid-traffic", $time);
    tap_instruction(IR_BYPASS);
    link_enable();
    cut_traffic(1000.0, 15000.0);
    pulse_rst_n(3.7);
    after_rst_n("after rst_n");
    tap_dr(8, 160'hA5, captured);
    if (captured[7:0] !== 8'h4A)
      fail("rst_n changed the TAP instruction");
    good_case_after("after rst_n");

    $display("%0t ns: link reset alone in mid-traffic", $time);
    cut_traffic(1000.0, 15000.0);
    spi_write(REG_RESET, 16'h0001);
    stop_link();
    expect_stall_high = 1'b1;
    expect_output_idle = 1'b1;
    send_ignored_words(6);
    spi_expect(REG_CTRL, 16'h0000, "CTRL after a link reset");
    good_case_after("after a link reset");

    // The lane decodes a closed band and also holds an open one
    $display("%0t ns: lane reset in mid-traffic", $time);
    load_case(case_name);
    plan_lanes();
    for (int i = 0; i < burst_index.size() && split < 0; i++) begin
      logic [31:0] header = burst_header(i);
      if (header[25] && !header[24])
        for (int j = 0; j < i; j++)
          if (burst_lane[j] == burst_lane[i] && burst_header(j)[25])
            split = i;
    end
    if (split < 0)
      fail($sformatf("case %s has no lane that holds two bands", case_name));
    else begin
      lane = burst_lane[split];
      dropped_bands.delete();
      arm_expect();
      for (int i = 0; i <= split; i++) begin
        logic [31:0] header = burst_header(i);
        if (header[25] && burst_lane[i] == lane) begin
          dropped_bands.push_back(header[27:16] & 12'hC3F);
          plane_lenient[header[27:26]] = 1'b1;
        end
      end
      receiver_start(1'b0);
      send_link(0, burst_index[split] + 4);
      spi_read(REG_LANE_TAG + 7'(lane), tag);
      $display("lane %0d reset while decoding band %0d of plane %0d, %0d bands held", lane, tag[5:0], tag[7:6],
               dropped_bands.size());
      if (tag[8] !== 1'b1)
        fail($sformatf("LANE_TAG %0d reads %04h while the lane holds a band", lane, tag));
      spi_write(REG_RESET, 16'(2 << lane));
      spi_read(REG_LANE_TAG + 7'(lane), tag);
      if (tag[8] !== 1'b0)
        fail($sformatf("LANE_TAG %0d reads %04h after its lane reset", lane, tag));
      spi_expect_masked(REG_STATUS, 16'(16 << lane), 16'h0000, "STATUS after a lane reset");
      start_link(burst_index[split] + 4, link_words.size());
      wait_kept_lines(decode_budget_ns(case_counts[2]));
      wait (!link_busy);
      wait_quiet(3000.0);
      for (int plane = 0; plane < 4; plane++)
        while (expect_line[plane].size() > 0)
          skipped_lines[plane].push_back(expect_line[plane].pop_front());
      for (int plane = 0; plane < 4; plane++)
        foreach (skipped_lines[plane][i])
          if (!line_dropped(skipped_lines[plane][i]))
            fail($sformatf("lane reset lost line %0d of plane %0d, whose band was not in lane %0d",
                           expect_words[skipped_lines[plane][i] * LINE_WORDS][9:0], plane, lane));
      spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after the rest of a dropped band");
    end
    good_case_after("after a lane reset");

    $display("%0t ns: trst_n alone in the middle of a scan, with traffic running", $time);
    load_case("short");
    arm_expect();
    receiver_start(1'b0);
    start_link(0, link_words.size());
    tap_instruction(IR_IDCODE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (10)
      tap_move(1'b0);
    #(17.0);
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    tap_state = TLR;
    tap_move(1'b0);
    check_idcode("in the first scan after trst_n");
    wait_lines(decode_budget_ns(case_counts[2]), "across trst_n");
    wait (!link_busy);

    $display("%0t ns: rst_n and trst_n together, in mid-traffic and mid-scan", $time);
    cut_traffic(1000.0, 15000.0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5)
      tap_move(1'b0);
    trst_n = 1'b0;
    pulse_rst_n(6.1);
    trst_n = 1'b1;
    tap_state = TLR;
    fork
      begin
        tap_move(1'b0);
        check_idcode("after rst_n and trst_n together");
      end
      after_rst_n("after rst_n and trst_n together");
    join
    good_case_after("after rst_n and trst_n together");

    $display("%0t ns: link reset and every lane reset together", $time);
    cut_traffic(1000.0, 15000.0);
    spi_write(REG_RESET, 16'h001F);
    stop_link();
    expect_stall_high = 1'b1;
    expect_output_idle = 1'b1;
    #(500.0);
    good_case_after("after all SPI resets together");

    $display("%0t ns: rst_n inside a link reset pulse", $time);
    cut_traffic(1000.0, 15000.0);
    fork
      spi_write(REG_RESET, 16'h0001);
      begin
        #(100.0 + 23 * 2 * SPI_PHASE + 6 * core_period);
        pulse_rst_n(1.3);
      end
    join
    after_rst_n("after rst_n inside a link reset");
    good_case_after("after rst_n inside a link reset");

    $display("%0t ns: rst_n released at several phases of rx_clk against core_clk", $time);
    foreach (offsets[i]) begin
      cut_traffic(1000.0, 15000.0);
      pulse_rst_n(offsets[i]);
      after_rst_n("after rst_n");
      good_case_after($sformatf("after rst_n released %0.1f ns after rx_clk", offsets[i]));
    end

    $display("%0t ns: first burst waiting for two lane resets that end together", $time);
    test_reset_pick();
  endtask

  // Lane pick as two lane resets end together
  // C0, M0, Y0 and K0 open in lanes 0 to 3, and M0 and K0 stay open to the
  // end. Each step waits until Y's previous band has finished, resets lanes 0
  // and 2 with one write and sends Y's next first burst while both are in
  // reset. The burst waits until both resets end on the same edge and must
  // then take lane 2, which held Y's previous band, and not the lower lane 0.
  // The chip does not check link rule 2, so the order of these bursts is free.
  localparam int PICK_STEPS = 8;

  task automatic test_reset_pick();
    logic [15:0] tags[4];
    logic [15:0] expected_tags[4];
    logic [15:0] lines_start;
    logic [15:0] bands_start;
    int opened;
    int step_start[PICK_STEPS + 2];
    int header_end[PICK_STEPS + 1];
    int lane;
    int previous = 2;
    realtime limit;

    link_words.delete();
    expect_words.delete();
    expect_band_error = 32'h0;
    push_band_burst(2'd0, 6'd0, 1, 0, 1);
    push_band_burst(2'd1, 6'd0, 9, 0, 2);
    push_band_burst(2'd2, 6'd0, 1, 0, 1);
    push_band_burst(2'd3, 6'd0, 9, 0, 2);
    opened = link_words.size();
    push_band_burst(2'd0, 6'd0, 1, 1, 1);
    push_band_burst(2'd2, 6'd0, 1, 1, 1);
    for (int number = 1; number <= PICK_STEPS; number++) begin
      step_start[number] = link_words.size();
      push_band_burst(2'd2, 6'(number), 1, 0, 1);
      header_end[number] = link_words.size();
      push_band_burst(2'd2, 6'(number), 1, 1, 1);
    end
    step_start[PICK_STEPS + 1] = link_words.size();
    push_band_burst(2'd3, 6'd0, 9, 2, 1);
    push_band_burst(2'd1, 6'd0, 9, 2, 1);
    case_counts = '{link_words.size(), expect_words.size(), expect_words.size() / LINE_WORDS, 0};
    case_bands = count_bands();

    // A link reset empties the band table, so no plane has a previous lane
    link_reset();
    spi_read(REG_LINES_OUT, lines_start);
    spi_read(REG_BANDS_DONE, bands_start);
    arm_expect();
    receiver_start(1'b0);
    link_enable();

    // Lowest free lane for each plane
    send_link(0, opened);
    expected_tags = '{16'h0100, 16'h0140, 16'h0180, 16'h01C0};
    for (int n = 0; n < 4; n++)
      spi_expect(REG_LANE_TAG + 7'(n), expected_tags[n], "LANE_TAG with C0 to K0 open");
    send_link(opened, step_start[1]);

    for (int step = 0; step < PICK_STEPS; step++) begin
      int number = step + 1;

      // A lane reset waits for a line that the lane is sending, so Y's
      // previous band and C0 must have finished before the write.
      limit = $realtime + decode_budget_ns(4);
      while ((lines_received[0] < 1 || lines_received[2] < number) && $realtime < limit)
        #(100.0);
      spi_expect(REG_BANDS_DONE, bands_start + 16'(number + 1), "BANDS_DONE before the lane resets");

      // The write lands a fixed number of core_clk cycles after its frame
      // starts, and Y's header reaches the dispatcher a fixed time after
      // set_rx_phase. Starting the frame one cycle later in each step moves
      // the end of the resets through both cycles of the dispatcher's retry,
      // while the header still arrives inside the 16-cycle pulse.
      @(posedge core_clk);
      fork
        begin
          repeat (step)
            @(posedge core_clk);
          spi_write(REG_RESET, 16'h000A);
        end
        begin
          #(100.0 + 23 * 2 * SPI_PHASE + 8 * core_period);
          set_rx_phase(0.37);
          send_link(step_start[number], header_end[number]);
        end
      join

      // After a wrong pick the next step expects the lane that Y's band took
      expected_tags = '{16'h0000, 16'h0140, 16'h0000, 16'h01C0};
      expected_tags[previous] = 16'h0180 | 16'(number);
      lane = -1;
      for (int n = 0; n < 4; n++) begin
        spi_read(REG_LANE_TAG + 7'(n), tags[n]);
        if (tags[n] === expected_tags[previous])
          lane = n;
      end
      $display("%0t ns: lanes 0 and 2 reset at offset %0d, Y%0d in lane %0d", $time, step, number, lane);
      if (lane != previous)
        fail($sformatf("lanes 0 and 2 reset at offset %0d: Y%0d took %s, expected lane %0d, which held Y%0d", step,
                       number, lane < 0 ? "no lane" : $sformatf("lane %0d", lane), previous, number - 1));
      else
        for (int n = 0; n < 4; n++)
          if (tags[n] !== expected_tags[n])
            fail($sformatf("lanes 0 and 2 reset at offset %0d: LANE_TAG %0d reads %04h, expected %04h", step, n,
                           tags[n], expected_tags[n]));
      if (lane >= 0)
        previous = lane;
      send_link(header_end[number], step_start[number + 1]);
    end

    send_link(step_start[PICK_STEPS + 1], link_words.size());
    wait_lines(decode_budget_ns(case_counts[2]), "lane pick after two lane resets");
    wait_quiet(2000.0);
    spi_expect(REG_LINK_ERROR, 16'h0000, "LINK_ERROR after the lane pick steps");
    spi_expect(REG_LINES_OUT, lines_start + 16'(case_counts[2]), "LINES_OUT after the lane pick steps");
    spi_expect(REG_BANDS_DONE, bands_start + 16'(case_bands), "BANDS_DONE after the lane pick steps");
    spi_expect_masked(REG_STATUS, 16'h0FFF, 16'h0001, "STATUS after the lane pick steps");
  endtask

  // Lane of every burst's band under the assignment rule
  int burst_lane[$];
  logic [11:0] dropped_bands[$];

  task automatic plan_lanes();
    int lane_plane[4] = '{-1, -1, -1, -1};
    int previous_lane[4] = '{-1, -1, -1, -1};
    int plane_lane[4] = '{0, 0, 0, 0};
    burst_lane.delete();
    foreach (burst_index[i]) begin
      logic [31:0] header = burst_header(i);
      int plane = header[27:26];
      if (header[25]) begin
        int lane = -1;
        if (previous_lane[plane] >= 0 && lane_plane[previous_lane[plane]] < 0)
          lane = previous_lane[plane];
        for (int n = 0; n < lanes && lane < 0; n++)
          if (lane_plane[n] < 0)
            lane = n;
        if (lane < 0) begin
          fail("no free lane for a first burst");
          lane = 0;
        end
        lane_plane[lane] = plane;
        plane_lane[plane] = lane;
        previous_lane[plane] = lane;
      end
      burst_lane.push_back(plane_lane[plane]);
      if (header[24])
        lane_plane[plane_lane[plane]] = -1;
    end
  endtask

  function automatic bit line_dropped(input int line);
    logic [19:0] word = expect_words[line * LINE_WORDS];
    foreach (dropped_bands[i])
      if (dropped_bands[i][11:10] == word[19:18] && dropped_bands[i][5:0] == word[15:10])
        return 1'b1;
    return 1'b0;
  endfunction

  // Waits for every expected line whose band was not in the reset lane
  task automatic wait_kept_lines(input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    int pending;
    do begin
      #(100.0);
      pending = 0;
      for (int plane = 0; plane < 4; plane++)
        foreach (expect_line[plane][i])
          if (!line_dropped(expect_line[plane][i]))
            pending++;
    end while (pending > 0 && $realtime < limit);
    if (pending > 0)
      fail($sformatf("%0d lines of bands outside the reset lane missing", pending));
  endtask

  // Main
  initial begin
    real limit_us = 3000.0;
    $timeformat(-9, 1, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "mixed", "stall": case_name = "mixed";
      "resets", "mbist": case_name = "short";
      "lines": case_name = "lines";
      "errors": case_name = "errors";
      default: case_name = "workload";
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", limit_us));
        finish_run();
      end
    join_none

    // Wait for the clock process to read the period
    #1.0;
    case (test_name)
      "workload":
        test_workload("press_lines_per_s");
      "mixed":
        test_workload("mixed_press_lines_per_s");
      "errors": begin
        test_decode(case_name, 1'b0);
        test_cut_eofb();
        if (case_name == "errors") begin
          $display("%0t ns: a1 at a0 after VL1, output free", $time);
          test_decode("left", 1'b0);
          $display("%0t ns: a1 at a0 after VL1, output held", $time);
          test_decode("left", 1'b0, 40000.0);
          test_edge_codes();
        end
      end
      "lines": begin
        test_decode(case_name, 1'b1);
        if (case_name == "dense_jumps") begin
          $display("%0t ns: a line that changes only in its last word, then a dense line", $time);
          test_decode("sparse_dense", 1'b1);
        end
        $display("%0t ns: V0 from the last window entry after a run, in lane 3", $time);
        test_decode("window", 1'b0);
        if (case_name == "lines")
          test_empty_bands();
      end
      "link_rules": begin
        test_link_rules();
        test_accept_phases();
      end
      "accept":
        test_accept_phases();
      "plane_list":
        test_plane_list();
      "spi":
        test_spi();
      "tap":
        test_tap();
      "mbist":
        test_mbist();
      "resets": begin
        test_resets();
        test_mbist_reset();
      end
      "stall": begin
        stall_random = 1'b1;
        reaction_random = 1'b1;
        test_decode(case_name, 1'b0);
        stall_random = 1'b0;
        test_plane_list();
      end
      default:
        fail({"unknown test ", test_name});
    endcase

    wait_quiet(500.0);
    if (lines_pending() > 0 && !cut_allowed)
      fail($sformatf("%0d expected lines never arrived", lines_pending()));
    finish_run();
  end

endmodule
