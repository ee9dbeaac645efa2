// Output headers and queue waits for the lane rate runs, bound into goldenrod_tb
`timescale 1ns / 1ps

module rate_monitor;

  localparam int LANES = `RATE_LANES;

  longint cycles;
  longint head_waits;
  longint lane_busy[LANES];
  longint lane_dry[LANES];
  bit     started;

  // Header times
  always @(posedge goldenrod_tb.out_clk)
    if (goldenrod_tb.out_valid === 1'b1 && goldenrod_tb.out_header === 1'b1)
      $display("rate header plane %0d at %0t", goldenrod_tb.out_plane, $realtime);

  // A head wait is a payload word in the FIFO whose queue is full. A lane is
  // dry when it holds a band record and wants a word that is not there.
  wire payload = goldenrod_tb.dut.u_core.u_dispatch.state == 3'd3;
  wire fifo_empty = goldenrod_tb.dut.u_core.u_dispatch.fifo_empty;
  wire discard = goldenrod_tb.dut.u_core.u_dispatch.discard_now;
  wire [1:0] burst_lane = goldenrod_tb.dut.u_core.u_dispatch.burst_lane;
  wire [LANES-1:0] queue_full = goldenrod_tb.dut.u_core.u_dispatch.queue_full;

  always @(posedge goldenrod_tb.core_clk) begin
    if (goldenrod_tb.dut.u_core.u_dispatch.fifo_read)
      started = 1'b1;
    if (started) begin
      cycles++;
      if (payload && !fifo_empty && !discard && queue_full[burst_lane])
        head_waits++;
    end
  end

  // Band opens, with the words queued in every lane
  logic [LANES-1:0][7:0] queued;

  always @(posedge goldenrod_tb.core_clk)
    if (goldenrod_tb.dut.u_core.u_dispatch.band_open_valid) begin
      string text;
      text = "";
      for (int lane = 0; lane < LANES; lane++)
        text = {text, $sformatf(" %0d", queued[lane])};
      $display("rate open plane %0d lane %0d at %0t, queued%s", goldenrod_tb.dut.u_core.u_dispatch.band_open_plane,
               goldenrod_tb.dut.u_core.u_dispatch.band_open_lane, $realtime, text);
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign queued[lane] = goldenrod_tb.dut.u_core.u_dispatch.g_lane[lane].u_lane.write_pointer -
                          goldenrod_tb.dut.u_core.u_dispatch.g_lane[lane].u_lane.read_pointer;
    wire holds_band = goldenrod_tb.dut.u_core.u_dispatch.g_lane[lane].u_lane.record_count != 3'd0;
    wire valid = goldenrod_tb.dut.u_core.stream_valid[lane];
    wire ready = goldenrod_tb.dut.u_core.stream_ready[lane];

    always @(posedge goldenrod_tb.core_clk)
      if (holds_band) begin
        lane_busy[lane]++;
        if (ready && !valid)
          lane_dry[lane]++;
      end
  end

  final begin
    longint busy = 0;
    longint dry = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      busy += lane_busy[lane];
      dry += lane_dry[lane];
    end
    $display("rate counts: %0d cycles, %0d head waits, %0d lane cycles with a band, %0d of them dry",
             cycles, head_waits, busy, dry);
  end

endmodule

bind goldenrod_tb rate_monitor u_rate_monitor ();
