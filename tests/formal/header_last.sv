// Mutant 3 of the sign-off draw: the dispatcher's header_last takes the
// inverse of its next value, so it loads the inverted header bit on a pop and
// toggles in every other cycle. We keep the mutant's register as a shadow
// and show that it equals header_last wherever header_last is read. Every
// read is qualified by go (the plane and lane tables, record_close, and
// record_push for the lane's record_closed), and go needs state DECIDE.

module header_last_shadow (
  input logic clk,
  input logic rst_n,
  input logic header_pop,
  input logic header_bit,
  input logic header_last,
  input logic go,
  input logic deciding,
  input logic decoding
);

  logic shadow;
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

`ifdef BAD_SHADOW
  // Bad input: the real register, which the DECODE property must reject
  always_ff @(posedge clk)
    shadow <= header_pop ? header_bit : shadow;
`else
  always_ff @(posedge clk)
    shadow <= !(header_pop ? header_bit : shadow);
`endif

  always @* begin
    assume (rst_n == started);
    if (started) begin
      if (go)
        assert (shadow == header_last);
      if (deciding)
        assert (shadow == header_last);
      if (decoding)
        assert (shadow != header_last);
    end
  end

  always @(posedge clk)
    if (started)
      cover (go && header_last);

endmodule

bind dispatcher header_last_shadow header_last_shadow (
  .clk         (clk),
  .rst_n       (rst_n),
  .header_pop  (header_pop),
  .header_bit  (fifo_rdata[24]),
  .header_last (header_last),
  .go          (go),
  .deciding    (state == DECIDE),
  .decoding    (state == DECODE)
);
