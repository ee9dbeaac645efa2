// Link queue SRAM with free read data, for proofs of the dispatcher

module sram_queue_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,

  input  logic        bist_en,
  input  logic        bist_start,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic [8:0]  bist_check_addr,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_addr
);

  (* anyseq *) logic [31:0] free_dout;
  (* anyseq *) logic        free_fail;
  (* anyseq *) logic [8:0]  free_fail_addr;

  assign b_dout = free_dout;
  assign bist_fail = free_fail;
  assign bist_fail_addr = free_fail_addr;

endmodule
