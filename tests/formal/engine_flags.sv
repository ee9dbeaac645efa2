// Readiness flags and register copies of the change engine, for sby

module engine_flags #(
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
  input logic [COPIES-1:0] drop_copy,
  input logic [1:0]        fifo_head,
  input logic [2:0][1:0]   pick_head,
  input logic [1:0]        fill_next,
  input logic [1:0]        fill_place
);

  localparam logic [11:0] LINE_END = 12'd2048;

  // Same-cycle b1 and b2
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
    for (int i = 0; i < 7; i++)
      if (b1_entry == i)
        b2_now = entry_valid[i + 1];
  end

  // Window conditions
  logic rising;
  logic dropped_right;

  always_comb begin
    rising = 1'b1;
    for (int i = 0; i < 8; i++)
      if (entry_valid[i] && window[i] > LINE_END)
        rising = 1'b0;
    for (int i = 0; i < 7; i++)
      if (entry_valid[i] && entry_valid[i + 1] && window[i] >= window[i + 1] &&
          !(window[i] == LINE_END && window[i + 1] == LINE_END))
        rising = 1'b0;
    dropped_right = line_start;
    for (int i = 0; i < 4; i++)
      if (window[i] > a0)
        dropped_right = 1'b1;
  end

  // Reset in the first cycle only
  logic started = 1'b0;
  logic valid_step;

  always @(posedge clk)
    started <= 1'b1;

  assign valid_step = running && !fault && !left_error && !line_reset;

  // Properties
  // A cycle with left_error is left out, as in the bench's checker. Its step
  // is cancelled and the band ends with a code error.
  always @* begin
    assume (rst_n == started);
    if (started) begin
      assume (rising);
      if (valid_step && |drop_copy && window_valid[0])
        assume (!dropped_right);

      assert (window_valid != 2'b10);
      assert (drop_copy == {COPIES{drop_copy[0]}});
      for (int p = 0; p < 3; p++)
        assert (pick_head[p] == fifo_head);
      assert (fill_next == fill_place);

      if (valid_step && in_run && head_vertical)
        assert (b1_ready == b1_now);
      if (valid_step && in_run && head_pass)
        assert (b2_ready == b2_now);
    end
  end

endmodule

bind change_engine engine_flags #(
  .COPIES (DROP_COPIES)
) engine_flags (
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
  .drop_copy     (drop_copy),
  .fifo_head     (fifo_head),
  .pick_head     (pick_head),
  .fill_next     (fill_next),
  .fill_place    (fill_place)
);
