// Expander fill queue, descriptor tags, raster reads and lane clock request, in every lane
`timescale 1ns / 1ps

package lane_check_registry;
  int expanders = 0;
  int requests = 0;
  int rasters = 0;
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
  input logic        fill_empty,
  input logic        fill_urgent,
  input logic        read_close,
  input logic        release_close,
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
  longint early_releases = 0;
  longint urgent_cycles = 0;
  longint urgent_writes = 0;
  longint read_close_cycles = 0;
  longint release_close_cycles = 0;
  int     most_queued = 0;
  int     longest_gap = 0;

  // Line times between line events of one band
  longint line_clock = 0;
  longint last_line_event = -1;
  longint held_cycles = 0;
  longint line_urgent_cycles = 0;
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

      // Early releases and read priority
      if (line_push && !band_end && fill_any && !fill_empty)
        early_releases++;
      if (fill_urgent) begin
        urgent_cycles++;
        if (fill_write)
          urgent_writes++;
      end
      if (read_close)
        read_close_cycles++;
      if (release_close)
        release_close_cycles++;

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
      if (fill_urgent)
        line_urgent_cycles++;
      if (event_valid && event_kind == EVENT_LINE) begin
        if (last_line_event >= 0) begin
          if (line_clock - last_line_event > longest_gap)
            longest_gap = int'(line_clock - last_line_event);
          if (trace_lines)
            $display("lane line, lane %0d: line %0d, %0d cycles, held %0d, fill priority %0d", lane, line_index,
                     line_clock - last_line_event, held_cycles, line_urgent_cycles);
        end
        last_line_event = line_clock;
        held_cycles = 0;
        line_urgent_cycles = 0;
        line_index++;
      end
      if (event_valid && event_kind == EVENT_BAND) begin
        last_line_event = -1;
        line_index = 0;
      end
    end
  end

  final
    $display("lane check, lane %0d: %0d cycles, %0d descriptors matched, %0d line events against a queued line's tag (%0d first lines of a band left out), at most %0d ranges queued, %0d cycles full, %0d staging loads with busy, %0d core_clk cycles of staging with the clock requested, longest gap between line events %0d cycles, %0d descriptors released before their fills, %0d cycles of fill priority with %0d fill writes (%0d cycles of reads close to a fill, %0d of a release waiting for words 0 and 1)",
             lane, cycles, descriptors, kept_compared, kept_first_lines, most_queued, full_cycles, staging_loads,
             lane_check_registry::staging_cycles[lane < 0 ? 0 : lane], longest_gap, early_releases, urgent_cycles,
             urgent_writes, read_close_cycles, release_close_cycles);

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

// Merger reads against the expander's writes
// Every word that the merger reads must have been written since its slot
// was last taken, at an earlier clock edge than the read. Port A is sampled
// on the lane clock and port B on core_clk. A word decided in the cycle of a
// take is written at the third edge after it, so the take clears the slot
// at that edge, just before its write is recorded. Words still in flight from
// the slot's previous line (a dropped one) then do not count for the new line.
module raster_read_check (
  input logic       clk,
  input logic       core_clk,
  input logic       rst_n,
  input logic       bist_en,

  input logic       slot_take,
  input logic [1:0] slot_taken,

  input logic       write_men,
  input logic [7:0] write_addr,
  input logic       read_men,
  input logic [7:0] read_addr
);

  int lane = -1;
  bit trace_reads;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = path.substr(i + 7, path.len() - 1).atoi();
    lane_check_registry::rasters++;
    trace_reads = $test$plusargs("raster_reads");
  end

  realtime written_at[256];
  logic [1:0] take_delay;
  logic [1:0] take_slot[2];
  longint reads = 0;
  longint writes = 0;
  longint takes = 0;
  realtime closest = 1.0e9;

  initial
    for (int address = 0; address < 256; address++)
      written_at[address] = -1.0;

  // Writes and takes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_delay = '0;
    end else begin
      if (take_delay[1]) begin
        takes++;
        for (int word = 0; word < 64; word++)
          written_at[64 * take_slot[1] + word] = -1.0;
      end
      take_delay = {take_delay[0], slot_take === 1'b1};
      take_slot[1] = take_slot[0];
      take_slot[0] = slot_taken;
      if (write_men === 1'b1 && !bist_en) begin
        writes++;
        written_at[write_addr] = $realtime;
      end
    end
  end

  // Reads
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && read_men === 1'b1 && !bist_en) begin
      reads++;
      if (written_at[read_addr] < 0.0 || written_at[read_addr] >= $realtime) begin
        $display("BENCH FAIL %0t ns: lane %0d merger reads slot %0d word %0d, %s", $time, lane, read_addr[7:6],
                 read_addr[5:0], written_at[read_addr] < 0.0 ? "not written since the slot was taken"
                                                            : "written at the same edge");
        $fatal(1, "raster read check failed in lane %0d", lane);
      end
      if ($realtime - written_at[read_addr] < closest)
        closest = $realtime - written_at[read_addr];
      if (trace_reads)
        $display("raster read, lane %0d: slot %0d word %0d at %0t ns, written %0.2f ns before", lane,
                 read_addr[7:6], read_addr[5:0], $time, $realtime - written_at[read_addr]);
    end
  end

  final
    $display("raster check, lane %0d: %0d reads of %0d words written in %0d slot takes, closest read %0.2f ns after its write",
             lane, reads, writes, takes, reads == 0 ? 0.0 : closest);

endmodule

// Header times for the sweeps, in core_clk cycles
module header_trace (
  input logic       clk,
  input logic       rst_n,
  input logic       stage_header,
  input logic [1:0] send_lane,
  input logic [1:0] send_plane,
  input logic [5:0] send_band,
  input logic [9:0] send_number
);

  bit trace;
  longint cycle = 0;

  initial
    trace = $test$plusargs("lane_lines");

  always @(posedge clk) begin
    cycle++;
    if (trace && rst_n === 1'b1 && stage_header === 1'b1)
      $display("merger header: plane %0d band %0d line %0d lane %0d at cycle %0d", send_plane, send_band,
               send_number, send_lane, cycle);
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
    if (lane_check_registry::expanders != lanes || lane_check_registry::requests != lanes ||
        lane_check_registry::rasters != lanes || lanes < 4) begin
      $display("BENCH FAIL %0t ns: %0d expander, %0d clock request and %0d raster read checks bound in a core of %0d lanes",
               $time, lane_check_registry::expanders, lane_check_registry::requests, lane_check_registry::rasters,
               lanes);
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
  .fill_empty      (fill_empty),
  .fill_urgent     (fill_urgent),
  .read_close      (read_close),
  .release_close   (release_close),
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

bind decode_lane raster_read_check raster_read_check (
  .clk        (clk),
  .core_clk   (core_clk),
  .rst_n      (rst_n),
  .bist_en    (bist_en),
  .slot_take  (u_expander.apply && !u_expander.line_open && u_expander.head_kind != 2'd2),
  .slot_taken (u_expander.next_slot),
  .write_men  (write_men),
  .write_addr (write_addr),
  .read_men   (raster_men),
  .read_addr  (raster_addr)
);

bind output_merger header_trace header_trace (
  .clk          (clk),
  .rst_n        (rst_n),
  .stage_header (stage_header),
  .send_lane    (send_lane),
  .send_plane   (send_plane),
  .send_band    (send_band),
  .send_number  (send_number)
);
