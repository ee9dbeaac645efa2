// Lane clock gating checker, bound into goldenrod_tb for RTL runs only
`timescale 1ns / 1ps

module clock_check;

  localparam int LANES = 4;
  localparam int QUIET_CYCLES = 256;

  int quiet[LANES];
  int quiet_longest[LANES];
  bit reported[LANES];
  int edges_since_fall[LANES];
  int shift_cycles;

  // A lane counts as idle when nothing reaches it and nothing waits in it,
  // as seen at its boundary. The engine and expander may drain for a while
  // after the decoder drops its band, so the gate has QUIET_CYCLES to shut.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire lane_clock = goldenrod_tb.dut.u_core.lane_clk[lane];
    wire busy = goldenrod_tb.dut.u_core.stream_valid[lane] ||
                goldenrod_tb.dut.u_core.lane_tag_valid[lane] ||
                goldenrod_tb.dut.u_core.line_valid[lane] ||
                goldenrod_tb.dut.u_core.lane_clear[lane] ||
                !goldenrod_tb.dut.u_core.lane_rst_n[lane] ||
                goldenrod_tb.dut.u_core.u_mbist.running;

    always @(posedge goldenrod_tb.core_clk) begin
      if (busy || goldenrod_tb.scan_en) begin
        quiet[lane] = 0;
        reported[lane] = 1'b0;
      end else if (quiet[lane] < 1000000)
        quiet[lane]++;
      if (quiet[lane] > quiet_longest[lane])
        quiet_longest[lane] = quiet[lane];
    end

    always @(posedge lane_clock)
      edges_since_fall[lane]++;
  end

  // The gate latches its enable while core_clk is low, so a lane clock edge
  // belongs to the state sampled at the same core_clk edge. We judge it at
  // the following falling edge, when both are known.
  bit shift_last;

  always @(negedge goldenrod_tb.core_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (edges_since_fall[lane] != 0 && quiet[lane] > QUIET_CYCLES && !reported[lane]) begin
        reported[lane] = 1'b1;
        goldenrod_tb.fail($sformatf("lane %0d clock runs %0d core_clk cycles into an idle stretch", lane,
                                    quiet[lane]));
      end

    // In shift every lane clock follows core_clk, whatever the lanes hold
    if (shift_last && goldenrod_tb.scan_en) begin
      shift_cycles++;
      for (int lane = 0; lane < LANES; lane++)
        if (edges_since_fall[lane] == 0)
          goldenrod_tb.fail($sformatf("lane %0d clock stopped with scan_en high", lane));
    end
    shift_last = goldenrod_tb.scan_en;
    for (int lane = 0; lane < LANES; lane++)
      edges_since_fall[lane] = 0;
  end

  final begin
    string text = "clock_check: longest idle stretch per lane";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", quiet_longest[lane])};
    text = {text, $sformatf(", %0d core_clk cycles with scan_en high", shift_cycles)};
    $display("%s", text);
  end

endmodule

bind goldenrod_tb clock_check u_clock_check ();
