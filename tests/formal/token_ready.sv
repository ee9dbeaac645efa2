// Control mutant of the sign-off draw: the engine's token_ready without
// 'state != STATE_LINE_END'. In a line end cycle the mutant takes a token,
// which only writes the spare fields and the run slot under write_slot,
// since that cycle clears head_valid, spare_valid and both slot pointers.
// The decoder pops only without restart, which is high in that cycle. We
// mark what the mutant's take writes and show that a marked entry is never
// read as a valid head or spare.

module token_ready_shadow (
  input logic clk,
  input logic rst_n,
  input logic token_valid,
  input logic token_take,
  input logic token_end,
  input logic line_end,
  input logic restart,
  input logic head_valid,
  input logic spare_valid,
  input logic read_slot,
  input logic write_slot
);

  logic       mutant_take;
  logic [1:0] slot_marked;
  logic       spare_marked;
  logic       started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign mutant_take = token_valid && !spare_valid && line_end && (!token_end || !head_valid);

`ifdef BAD_SHADOW
  // Bad input: every take marks its slot, which the head must then read
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_marked <= '0;
    else if (mutant_take || token_take)
      slot_marked[write_slot] <= 1'b1;
`else
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot_marked <= '0;
    else if (mutant_take)
      slot_marked[write_slot] <= 1'b1;
    else if (token_take)
      slot_marked[write_slot] <= 1'b0;
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      spare_marked <= 1'b0;
    else if (mutant_take)
      spare_marked <= 1'b1;
    else if (token_take)
      spare_marked <= 1'b0;

  always @* begin
    assume (rst_n == started);
    if (started) begin
      assert (!(token_take && line_end));
      assert (!line_end || restart);
      assert (!(head_valid && slot_marked[read_slot]));
      assert (!(spare_valid && spare_marked));
      assert (!(spare_valid && slot_marked[!read_slot]));
      assert (!spare_valid || head_valid);
      assert (write_slot == (read_slot ^ head_valid ^ spare_valid));
    end
  end

  always @(posedge clk)
    if (started) begin
      cover (mutant_take);
      cover (head_valid && slot_marked != 2'b00);
    end

endmodule

bind change_engine token_ready_shadow token_ready_shadow (
  .clk         (clk),
  .rst_n       (rst_n),
  .token_valid (token_valid),
  .token_take  (token_take),
  .token_end   (token_kind == KIND_END),
  .line_end    (state == STATE_LINE_END),
  .restart     (restart),
  .head_valid  (head_valid),
  .spare_valid (spare_valid),
  .read_slot   (read_slot),
  .write_slot  (write_slot)
);
