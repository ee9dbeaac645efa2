// Change engine readiness flags against the window, in every lane
`timescale 1ns / 1ps

package engine_check_registry;
  int engines = 0;
endpackage

module engine_check #(
  parameter int COPIES = 6
) (
  input logic              clk,
  input logic              rst_n,
  input logic              running,
  input logic              in_run,
  input logic              fault,
  input logic              left_error,
  input logic              line_reset,
  input logic              head_vertical,
  input logic              head_pass,
  input logic              line_start,
  input logic              colour,
  input logic [11:0]       a0,
  input logic [7:0][11:0]  window,
  input logic [1:0]        window_valid,
  input logic              b1_ready,
  input logic              b2_ready,
  input logic [COPIES-1:0] drop_copy
);

  localparam logic [11:0] LINE_END = 12'd2048;

  // Lane from the instance path
  int lane = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = path.substr(i + 7, path.len() - 1).atoi();
    engine_check_registry::engines++;
  end

  // Same-cycle b1 and b2
  // b1 is the first entry of the colour's parity right of a0 (any entry at
  // a line start), and b2 is the entry after it. Each is ready when the
  // present window holds it.
  logic [7:0] entry_valid;
  int         b1_entry;
  logic       b1_now;
  logic       b2_now;

  assign entry_valid = {{4{window_valid[1]}}, {4{window_valid[0]}}};

  always_comb begin
    b1_entry = 8;
    for (int i = 7; i >= 0; i--)
      if (entry_valid[i] && i[0] == colour && (line_start || window[i] > a0))
        b1_entry = i;
    b1_now = b1_entry < 8;
    b2_now = 1'b0;
    if (b1_entry < 7)
      b2_now = entry_valid[b1_entry + 1];
  end

  // Window assumptions
  logic rising;
  logic in_range;
  logic dropped;
  logic dropped_right;

  always_comb begin
    rising = 1'b1;
    in_range = 1'b1;
    for (int i = 0; i < 8; i++)
      if (entry_valid[i] && window[i] > LINE_END)
        in_range = 1'b0;
    for (int i = 0; i < 7; i++)
      if (entry_valid[i] && entry_valid[i + 1] && window[i] >= window[i + 1] &&
          !(window[i] == LINE_END && window[i + 1] == LINE_END))
        rising = 1'b0;
    dropped = |drop_copy && window_valid[0];
    dropped_right = line_start;
    for (int i = 0; i < 4; i++)
      if (window[i] > a0)
        dropped_right = 1'b1;
  end

  // Checks
  // A cycle with left_error is left out. Its step is cancelled, a0 already
  // lies left of where the flags were aimed, and the band ends with a code
  // error, so the flag only decides whether a token without effect is popped.
  longint cycles = 0;
  longint b1_compared = 0;
  longint b2_compared = 0;
  longint drops = 0;
  logic   valid_step;

  assign valid_step = running && !fault && !left_error && !line_reset;

  task automatic fail(input string what);
    string entries;
    entries = "";
    for (int i = 0; i < 8; i++)
      entries = {entries, $sformatf(" %0d", window[i])};
    $display("BENCH FAIL %0t ns: lane %0d change engine, %s (a0 %0d, colour %0d, line_start %0d, window_valid %b, window%s)",
             $time, lane, what, a0, colour, line_start, window_valid, entries);
    $fatal(1, "change engine check failed in lane %0d", lane);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;

      if (drop_copy != {COPIES{drop_copy[0]}})
        fail($sformatf("drop_copy %b not all equal", drop_copy));

      if (window_valid == 2'b10)
        fail("high window word valid without the low word");

      if (!in_range)
        fail("window entry above 2048");

      if (!rising)
        fail("reference entries in the window do not rise strictly");

      if (valid_step && dropped) begin
        drops++;
        if (dropped_right)
          fail("dropped word holds an entry right of a0");
      end

      if (valid_step && in_run && head_vertical) begin
        b1_compared++;
        if (b1_ready != b1_now)
          fail($sformatf("b1_ready %0d, same-cycle b1 %0d (entry %0d)", b1_ready, b1_now, b1_entry));
      end

      if (valid_step && in_run && head_pass) begin
        b2_compared++;
        if (b2_ready != b2_now)
          fail($sformatf("b2_ready %0d, same-cycle b2 %0d (b1 at entry %0d)", b2_ready, b2_now, b1_entry));
      end
    end
  end

  final
    $display("engine check, lane %0d: %0d vertical and %0d pass steps compared with the same-cycle flags, %0d dropped words, %0d cycles",
             lane, b1_compared, b2_compared, drops, cycles);

endmodule

// Guard against a silent skip
// A bind to a module that the build lacks is ignored, which keeps the
// netlist builds working. The core exists only in the RTL build, so there it
// asks for one engine check per lane.
module engine_check_core (
  input int lanes
);

  initial begin
    #1;
    if (engine_check_registry::engines != lanes) begin
      $display("BENCH FAIL %0t ns: %0d change engines checked in a core of %0d lanes",
               $time, engine_check_registry::engines, lanes);
      $fatal(1, "change engine check missing");
    end
  end

endmodule

bind change_engine engine_check #(
  .COPIES (DROP_COPIES)
) engine_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .running       (state == STATE_RUN),
  .in_run        (in_run),
  .fault         (fault),
  .left_error    (left_error),
  .line_reset    (line_reset),
  .head_vertical (head_vertical),
  .head_pass     (head_pass),
  .line_start    (line_start),
  .colour        (colour),
  .a0            (a0),
  .window        (window),
  .window_valid  (window_valid),
  .b1_ready      (b1_ready),
  .b2_ready      (b2_ready),
  .drop_copy     (drop_copy)
);

bind goldenrod_core engine_check_core engine_check_core (
  .lanes (LANES)
);
