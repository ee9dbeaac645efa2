// Burst dispatcher: link FIFO to the lane queues in the queue SRAM
//
// We copy the header's plane entry from the band table in the cycle after the
// header is popped, and decide and write the table in the cycle after that.
// Headers are handled one at a time, so only a lane clear can make the copy
// stale, and the decision applies the clear to it. The lane for a first burst
// is picked in the copy cycle too, and the decision takes it only if it is
// still free; otherwise the header goes back to the copy cycle. Payload words
// then go to the lane's 128-word region through port A, and port B serves the
// lanes round robin, one read per cycle.
module dispatcher #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_enable,
  input  logic                   stop,
  output logic                   accept,
  output logic                   fifo_read,
  input  logic [31:0]            fifo_rdata,
  input  logic                   fifo_empty,
  input  logic                   overflow,
  output logic [7:0]             link_error_set,
  input  logic [LANES-1:0]       lane_clear,

  output logic [LANES-1:0]       stream_valid,
  output logic [LANES-1:0][31:0] stream_data,
  output logic [LANES-1:0]       stream_last,
  output logic [LANES-1:0][1:0]  stream_pad,
  output logic [LANES-1:0][1:0]  stream_plane,
  output logic [LANES-1:0][5:0]  stream_band,
  input  logic [LANES-1:0]       stream_ready,
  input  logic [LANES-1:0]       stream_skip,

  output logic                   band_open_valid,
  output logic [1:0]             band_open_plane,
  output logic [1:0]             band_open_lane,
  input  logic [3:0]             plane_full,

  input  logic                   bist_rst_n,
  input  logic                   bist_en,
  input  logic                   bist_start,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  input  logic [8:0]             bist_check_addr,
  output logic                   bist_fail,
  output logic [8:0]             bist_fail_addr
);

  typedef enum logic [2:0] {
    TAKE_HEADER,
    DECODE,
    DECIDE,
    PAYLOAD,
    STOPPED
  } state_t;

  state_t state;

  // Band table
  logic [3:0]       plane_open;
  logic [3:0]       plane_dropping;
  logic [1:0]       plane_lane [4];
  logic [5:0]       plane_band [4];
  logic [3:0]       previous_valid;
  logic [1:0]       previous_lane [4];
  logic [LANES-1:0] lane_open;

  // Header and its table copy
  logic [1:0]  header_plane;
  logic        header_first;
  logic        header_last;
  logic [5:0]  header_band;
  logic [1:0]  header_pad;
  logic [6:0]  header_length;
  logic        marker_error;
  logic        length_error;
  logic        pad_error;
  logic        copy_open;
  logic        copy_dropping;
  logic [1:0]  copy_lane;
  logic [5:0]  copy_band;
  logic        lanes_full;
  logic [2:0]  bands_open;

  // Decision
  logic             effective_open;
  logic             has_band;
  logic [7:0]       header_errors;
  logic [LANES-1:0] lane_free;
  logic [1:0]       lowest_free;
  logic [1:0]       picked_lane;
  logic [1:0]       chosen_lane;
  logic             chosen_free;
  logic [1:0]       target_lane;
  logic             go;
  logic             decide_error;
  logic [7:0]       record_end;
  logic [LANES-1:0][7:0] lane_end;

  // Payload
  logic [1:0]  burst_lane;
  logic        burst_discard;
  logic        discard_now;
  logic [6:0]  words_left;
  logic        payload_pop;
  logic        header_pop;

  // Per-lane connections
  logic [LANES-1:0]      word_write;
  logic [LANES-1:0]      record_push;
  logic [LANES-1:0]      record_close;
  logic [LANES-1:0][7:0] write_address;
  logic [LANES-1:0]      queue_full;
  logic [LANES-1:0]      records_full;
  logic [LANES-1:0]      read_request;
  logic [LANES-1:0]      read_grant;
  logic [LANES-1:0][6:0] read_address;
  logic [LANES-1:0]      read_last;
  logic [LANES-1:0]      return_valid;
  logic                  return_last;

  // Queue SRAM ports
  logic        a_men;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic        b_men;
  logic [8:0]  b_addr;
  logic [31:0] b_dout;

  // Errors
  logic overflow_sync;
  logic overflow_seen;
  logic stopped;

  // Registered stop and clears
  logic             stop_q;
  logic [LANES-1:0] clear_q;

  // stop and the lane clears come from the far side of the die and reach
  // nearly every enable here, so we act on them one cycle late. A clear lasts
  // at least 16 cycles and the MBIST hold waits for the merger, so the delay
  // is harmless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      clear_q <= '0;
    end else begin
      stop_q <= stop;
      clear_q <= lane_clear;
    end
  end

  assign stopped = state == STOPPED;
  assign accept = link_enable & ~stop_q & ~stopped;

  // FIFO pops
  assign header_pop = (state == TAKE_HEADER) & ~fifo_empty & ~stop_q;
  assign discard_now = burst_discard | clear_q[burst_lane];
  assign payload_pop = (state == PAYLOAD) & ~fifo_empty & ~stop_q & (discard_now | ~queue_full[burst_lane]);
  assign fifo_read = header_pop | payload_pop;

  always_ff @(posedge clk)
    if (header_pop) begin
      header_plane <= fifo_rdata[27:26];
      header_first <= fifo_rdata[25];
      header_last <= fifo_rdata[24];
      header_band <= fifo_rdata[21:16];
      header_pad <= fifo_rdata[15:14];
      header_length <= fifo_rdata[6:0];
      marker_error <= (fifo_rdata[31:28] != 4'hA) | (fifo_rdata[23:22] != 2'b00) | (fifo_rdata[13:7] != 7'd0);
      length_error <= (fifo_rdata[6:0] == 7'd0) | (fifo_rdata[6:0] > 7'd64);
      pad_error <= (fifo_rdata[15:14] != 2'b00) & ~fifo_rdata[24];
    end

  // The receiver's overflow flag is sticky, so two flops are enough to bring
  // it into core_clk.
  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overflow_seen <= 1'b0;
    else if (overflow_sync)
      overflow_seen <= 1'b1;
  end

  // Table copy
  always_comb begin
    bands_open = '0;
    for (int plane = 0; plane < 4; plane++)
      bands_open = bands_open + {2'b00, plane_open[plane] | plane_dropping[plane]};
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      copy_open <= plane_open[header_plane];
      copy_dropping <= plane_dropping[header_plane];
      copy_lane <= plane_lane[header_plane];
      copy_band <= plane_band[header_plane];
      chosen_lane <= picked_lane;
      chosen_free <= lane_free[picked_lane] & ~lane_clear[picked_lane];
      lanes_full <= bands_open >= 3'(LANES);
    end
  end

  // Band end for every lane, taken while the header waits for its decision.
  // A lane in clear has its pointer at zero by the decision.
  always_ff @(posedge clk)
    if (state == DECODE)
      for (int lane = 0; lane < LANES; lane++)
        lane_end[lane] <= (clear_q[lane] ? 8'd0 : write_address[lane]) + {1'b0, header_length} - 1'b1;

  // A clear that lands between the copy and the decision turns the open band
  // into a dropping one, as it does in the table.
  assign effective_open = copy_open & ~clear_q[copy_lane];
  assign has_band = copy_open | copy_dropping;

  assign header_errors[0] = marker_error;
  assign header_errors[1] = length_error;
  assign header_errors[2] = header_first & has_band;
  assign header_errors[3] = ~header_first & ~has_band;
  assign header_errors[4] = ~header_first & has_band & (header_band != copy_band);
  assign header_errors[5] = header_first & lanes_full;
  assign header_errors[6] = 1'b0;
  assign header_errors[7] = pad_error;
  assign decide_error = (state == DECIDE) & (header_errors != 8'd0);

  // Lane choice
  // The lane is picked in DECODE from the table and the clears of that cycle,
  // so that the clears and the priority pick do not lie on the path into
  // every lane's record enables. Between DECODE and DECIDE a lane can leave
  // the free set only by a clear, and clear_q in DECIDE is lane_clear in
  // DECODE, so chosen_free says whether the pick is still free in DECIDE. A
  // pick that was not free, or is cleared meanwhile, sends the header back
  // to DECODE to be picked again, as when no lane is free.
  assign lane_free = ~lane_open & ~clear_q;

  always_comb begin
    lowest_free = '0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (lane_free[lane])
        lowest_free = 2'(lane);
  end

  assign picked_lane = (previous_valid[header_plane] && lane_free[previous_lane[header_plane]]) ? previous_lane[header_plane] : lowest_free;
  assign target_lane = header_first ? chosen_lane : copy_lane;
  assign go = (state == DECIDE) & ~decide_error & (~header_first | (chosen_free & ~records_full[chosen_lane] & ~plane_full[header_plane]));
  assign record_end = lane_end[target_lane];

  // Burst state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TAKE_HEADER;
      burst_lane <= '0;
      burst_discard <= 1'b0;
      words_left <= '0;
    end else begin
      case (state)
        TAKE_HEADER:
          if (header_pop)
            state <= DECODE;
        DECODE:
          state <= DECIDE;
        DECIDE:
          if (decide_error)
            state <= STOPPED;
          else if (go) begin
            state <= PAYLOAD;
            burst_lane <= target_lane;
            burst_discard <= ~header_first & ~effective_open;
            words_left <= header_length;
          end else
            state <= DECODE;
        PAYLOAD: begin
          // A clear must be kept even when it passes while the FIFO is
          // empty, or the rest of the burst lands in the cleared queue.
          burst_discard <= discard_now;
          if (payload_pop) begin
            words_left <= words_left - 1'b1;
            if (words_left == 7'd1)
              state <= TAKE_HEADER;
          end
        end
        default:
          state <= STOPPED;
      endcase

      if (overflow_sync && !overflow_seen)
        state <= STOPPED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_error_set <= '0;
    else
      link_error_set <= (decide_error ? header_errors : 8'd0) | {1'b0, overflow_sync & ~overflow_seen, 6'd0};
  end

  // Band table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_open <= '0;
      plane_dropping <= '0;
      previous_valid <= '0;
      lane_open <= '0;
      for (int plane = 0; plane < 4; plane++) begin
        plane_lane[plane] <= '0;
        plane_band[plane] <= '0;
        previous_lane[plane] <= '0;
      end
    end else begin
      for (int plane = 0; plane < 4; plane++)
        if (plane_open[plane] && clear_q[plane_lane[plane]]) begin
          plane_open[plane] <= 1'b0;
          plane_dropping[plane] <= 1'b1;
        end
      lane_open <= lane_open & ~clear_q;

      if (go) begin
        if (header_first) begin
          plane_band[header_plane] <= header_band;
          plane_lane[header_plane] <= chosen_lane;
          if (!header_last) begin
            plane_open[header_plane] <= 1'b1;
            lane_open[chosen_lane] <= 1'b1;
          end
        end

        if (header_last) begin
          if (header_first || effective_open) begin
            previous_valid[header_plane] <= 1'b1;
            previous_lane[header_plane] <= target_lane;
          end
          if (!header_first && effective_open) begin
            plane_open[header_plane] <= 1'b0;
            lane_open[copy_lane] <= 1'b0;
          end
          if (!header_first && !effective_open)
            plane_dropping[header_plane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_open_valid <= 1'b0;
      band_open_plane <= '0;
      band_open_lane <= '0;
    end else begin
      band_open_valid <= go & header_first;
      band_open_plane <= header_plane;
      band_open_lane <= chosen_lane;
    end
  end

  // Lane records and pointers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign word_write[lane] = payload_pop & ~discard_now & (burst_lane == 2'(lane));
    assign record_push[lane] = go & header_first & (chosen_lane == 2'(lane));
    assign record_close[lane] = go & ~header_first & header_last & effective_open & (copy_lane == 2'(lane));

    dispatch_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear_q[lane]),
      .word_write    (word_write[lane]),
      .record_push   (record_push[lane]),
      .record_close  (record_close[lane]),
      .record_plane  (header_plane),
      .record_band   (header_band),
      .record_closed (header_last),
      .record_end    (record_end),
      .record_pad    (header_pad),
      .write_address (write_address[lane]),
      .queue_full    (queue_full[lane]),
      .records_full  (records_full[lane]),
      .read_request  (read_request[lane]),
      .read_grant    (read_grant[lane]),
      .read_address  (read_address[lane]),
      .read_last     (read_last[lane]),
      .return_valid  (return_valid[lane]),
      .return_data   (b_dout),
      .return_last   (return_last),
      .stream_valid  (stream_valid[lane]),
      .stream_data   (stream_data[lane]),
      .stream_last   (stream_last[lane]),
      .stream_pad    (stream_pad[lane]),
      .stream_plane  (stream_plane[lane]),
      .stream_band   (stream_band[lane]),
      .stream_ready  (stream_ready[lane]),
      .stream_skip   (stream_skip[lane])
    );
  end

  // Port A writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      a_men <= 1'b0;
    else
      a_men <= payload_pop & ~discard_now;
  end

  always_ff @(posedge clk)
    if (payload_pop) begin
      a_addr <= {burst_lane, write_address[burst_lane][6:0]};
      a_din <= fifo_rdata;
    end

  // Port B round robin
  logic [1:0]       last_served;
  logic [1:0]       grant_lane;
  logic             grant_any;
  logic [2:0]       read_valid;
  logic [1:0]       read_lane [3];
  logic [2:0]       read_tag_last;

  always_comb begin
    grant_any = 1'b0;
    grant_lane = last_served;
    for (int step = LANES; step >= 1; step--) begin
      if (read_request[(int'(last_served) + step) % LANES]) begin
        grant_any = 1'b1;
        grant_lane = 2'((int'(last_served) + step) % LANES);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    assign read_grant[lane] = grant_any & (grant_lane == 2'(lane));
    assign return_valid[lane] = read_valid[2] & (read_lane[2] == 2'(lane));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= '0;
      b_men <= 1'b0;
      read_valid <= '0;
    end else begin
      if (grant_any)
        last_served <= grant_lane;
      b_men <= grant_any;
      read_valid[0] <= grant_any;
      for (int stage = 1; stage < 3; stage++)
        read_valid[stage] <= read_valid[stage - 1] & ~clear_q[read_lane[stage - 1]];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      b_addr <= {grant_lane, read_address[grant_lane]};
      read_lane[0] <= grant_lane;
      read_tag_last[0] <= read_last[grant_lane];
    end
    for (int stage = 1; stage < 3; stage++) begin
      read_lane[stage] <= read_lane[stage - 1];
      read_tag_last[stage] <= read_tag_last[stage - 1];
    end
  end

  assign return_last = read_tag_last[2];

  sram_queue_512x32 u_queue_ram (
    .clk             (clk),
    .rst_n           (bist_rst_n),
    .a_men           (a_men),
    .a_wen           (a_men),
    .a_addr          (a_addr),
    .a_din           (a_din),
    .b_men           (b_men),
    .b_ren           (b_men),
    .b_addr          (b_addr),
    .b_dout          (b_dout),
    .bist_en         (bist_en),
    .bist_start      (bist_start),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_check_addr (bist_check_addr),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr)
  );

endmodule
