// Expander fill queue, descriptor tags and lane clock request, in every lane
`timescale 1ns / 1ps

package lane_check_registry;
  int expanders = 0;
  int requests = 0;
  longint staging_cycles[4];
endpackage

module lane_check #(
  parameter int FILL_DEPTH = 8,
  localparam int FILL_BITS = $clog2(FILL_DEPTH)
) (
  input logic        clk,
  input logic        rst_n,

  input logic        event_valid,
  input logic [1:0]  event_kind,
  input logic        event_ready,

  input logic [FILL_BITS-1:0]  fill_head,
  input logic [FILL_BITS-1:0]  fill_tail,
  input logic [FILL_BITS:0]    fill_count,
  input logic        fill_any,
  input logic        fill_full,
  input logic        fill_push,
  input logic        fill_push_line,
  input logic [FILL_DEPTH-1:0] fill_line,
  input logic [1:0]  fill_plane,
  input logic [5:0]  fill_band,
  input logic [10:0] head_data,

  input logic        apply_write,
  input logic        fill_write,
  input logic        line_push,
  input logic        band_end,
  input logic [21:0] line_push_entry,
  input logic        busy
);

  localparam logic [1:0] EVENT_LINE = 2'd1;
  localparam logic [1:0] EVENT_BAND = 2'd2;

  // Lane from the instance path
  int lane = -1;
  bit trace_lines;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = path.substr(i + 7, path.len() - 1).atoi();
    lane_check_registry::expanders++;
    trace_lines = $test$plusargs("lane_lines");
  end

  task automatic fail(input string what);
    $display("BENCH FAIL %0t ns: lane %0d %s (fill_head %0d, fill_tail %0d, fill_count %0d, fill_any %0d, fill_full %0d, busy %0d)",
             $time, lane, what, fill_head, fill_tail, fill_count, fill_any, fill_full, busy);
    $fatal(1, "lane check failed in lane %0d", lane);
  endtask

  // Queue contents
  logic [FILL_DEPTH-1:0] held;
  logic       line_queued;
  logic [7:0] line_tag;
  logic [7:0] kept_tag;

  always_comb begin
    held = '0;
    for (int i = 0; i < FILL_DEPTH; i++)
      if (i < fill_count)
        held[(int'(fill_head) + i) % FILL_DEPTH] = 1'b1;
    line_queued = |(held & fill_line);
  end

  assign line_tag = head_data[7:0];
  assign kept_tag = {fill_plane, fill_band};

  // Line events in apply order, waiting for their descriptors
  logic [7:0] pending_tags[$];

  // Counts for the summary
  longint cycles = 0;
  longint descriptors = 0;
  longint kept_compared = 0;
  longint kept_first_lines = 0;
  longint full_cycles = 0;
  longint staging_loads = 0;
  int     most_queued = 0;
  int     longest_gap = 0;

  // Line times between line events of one band
  longint line_clock = 0;
  longint last_line_event = -1;
  longint held_cycles = 0;
  int     line_index = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_tags.delete();
      last_line_event = -1;
      line_index = 0;
    end else begin
      cycles++;
      line_clock++;

      // Fill queue
      if (fill_count > FILL_DEPTH || int'(fill_count) % FILL_DEPTH != (int'(fill_tail) - int'(fill_head) + FILL_DEPTH) % FILL_DEPTH)
        fail("fill_count does not match the entries between head and tail");
      if (fill_any != (fill_count != 0))
        fail("fill_any differs from fill_count != 0");
      if (fill_full != (fill_count == FILL_DEPTH))
        fail("fill_full differs from a full queue");
      if (fill_push && fill_count == FILL_DEPTH)
        fail("fill range pushed into a full queue");
      if (fill_count > most_queued)
        most_queued = fill_count;
      if (fill_count == FILL_DEPTH)
        full_cycles++;

      // Staging loads need a clock request in the same cycle
      if (line_push && !busy)
        fail("descriptor staged while busy is low");
      if (apply_write && !busy)
        fail("event word staged while busy is low");
      if (fill_write && !busy)
        fail("fill word staged while busy is low");
      if (line_push || apply_write || fill_write)
        staging_loads++;

      // Descriptor tags
      // A band's first line event may meet its own ranges with the previous
      // band's tag still kept, so the kept tag is only compared while a line
      // entry waits in the queue. Those first lines are counted.
      if (line_push && !band_end) begin
        descriptors++;
        if (pending_tags.size() == 0)
          fail("descriptor without a line event");
        else if (line_push_entry[20:13] != pending_tags[0])
          fail($sformatf("descriptor plane %0d band %0d, its line event had plane %0d band %0d",
                         line_push_entry[20:19], line_push_entry[18:13], pending_tags[0][7:6], pending_tags[0][5:0]));
        else
          void'(pending_tags.pop_front());
      end
      if (band_end && pending_tags.size() != 0)
        fail($sformatf("band end with %0d descriptors outstanding", pending_tags.size()));
      if (fill_push_line) begin
        if (line_queued) begin
          kept_compared++;
          if (line_tag != kept_tag)
            fail($sformatf("line event plane %0d band %0d while a queued line keeps plane %0d band %0d",
                           line_tag[7:6], line_tag[5:0], fill_plane, fill_band));
        end else if (fill_any && line_tag != kept_tag) begin
          kept_first_lines++;
        end
        pending_tags.push_back(line_tag);
      end

      // Line times
      if (!event_ready)
        held_cycles++;
      if (event_valid && event_kind == EVENT_LINE) begin
        if (last_line_event >= 0) begin
          if (line_clock - last_line_event > longest_gap)
            longest_gap = int'(line_clock - last_line_event);
          if (trace_lines)
            $display("lane line, lane %0d: line %0d, %0d cycles, held %0d", lane, line_index,
                     line_clock - last_line_event, held_cycles);
        end
        last_line_event = line_clock;
        held_cycles = 0;
        line_index++;
      end
      if (event_valid && event_kind == EVENT_BAND) begin
        last_line_event = -1;
        line_index = 0;
      end
    end
  end

  final
    $display("lane check, lane %0d: %0d cycles, %0d descriptors matched, %0d line events against a queued line's tag (%0d first lines of a band left out), at most %0d ranges queued, %0d cycles full, %0d staging loads with busy, %0d core_clk cycles of staging with the clock requested, longest gap between line events %0d cycles",
             lane, cycles, descriptors, kept_compared, kept_first_lines, most_queued, full_cycles, staging_loads,
             lane_check_registry::staging_cycles[lane < 0 ? 0 : lane], longest_gap);

endmodule

// Staging registers against the request that reaches the lane clock gate
// The gate latches active while core_clk is low, so we compare at the
// falling edge, when staging_busy and active of the cycle are settled.
module lane_request_check (
  input logic core_clk,
  input logic staging_busy,
  input logic active
);

  int lane = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = path.substr(i + 7, path.len() - 1).atoi();
    lane_check_registry::requests++;
  end

  always @(negedge core_clk) begin
    if (staging_busy === 1'b1) begin
      if (lane >= 0 && lane < 4)
        lane_check_registry::staging_cycles[lane]++;
      if (active !== 1'b1) begin
        $display("BENCH FAIL %0t ns: lane %0d staging register loaded while the clock request is low (active %b)",
                 $time, lane, active);
        $fatal(1, "lane clock request check failed in lane %0d", lane);
      end
    end
  end

endmodule

// Guard against a silent skip
// The core exists only in the RTL build, so there it asks for both checks in
// every lane.
module lane_check_core (
  input int lanes
);

  initial begin
    #1;
    if (lane_check_registry::expanders != lanes || lane_check_registry::requests != lanes || lanes < 4) begin
      $display("BENCH FAIL %0t ns: %0d expander and %0d clock request checks bound in a core of %0d lanes",
               $time, lane_check_registry::expanders, lane_check_registry::requests, lanes);
      $fatal(1, "lane check missing");
    end
  end

endmodule

bind raster_expander lane_check #(.FILL_DEPTH(FILL_DEPTH)) lane_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .event_valid     (event_valid),
  .event_kind      (event_kind),
  .event_ready     (event_ready),
  .fill_head       (fill_head),
  .fill_tail       (fill_tail),
  .fill_count      (fill_count),
  .fill_any        (fill_any),
  .fill_full       (fill_full),
  .fill_push       (fill_push),
  .fill_push_line  (fill_push_line),
  .fill_line       (fill_line),
  .fill_plane      (fill_plane),
  .fill_band       (fill_band),
  .head_data       (head_data),
  .apply_write     (apply_write),
  .fill_write      (fill_write),
  .line_push       (line_push),
  .band_end        (band_end),
  .line_push_entry (line_push_entry),
  .busy            (busy)
);

bind decode_lane lane_request_check lane_request_check (
  .core_clk     (core_clk),
  .staging_busy (expander_staging_busy),
  .active       (active)
);

bind goldenrod_core lane_check_core lane_check_core (
  .lanes (LANES)
);
