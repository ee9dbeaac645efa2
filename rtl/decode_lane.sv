// Decode lane: mode decoder, changing-element engine, raster expander and SRAMs
module decode_lane (
  input  logic            clk,
  input  logic            core_clk,
  input  logic            rst_n,
  output logic            active,

  input  logic            stream_valid,
  input  logic [31:0]     stream_data,
  input  logic            stream_last,
  input  logic [1:0]      stream_pad,
  input  logic [1:0]      stream_plane,
  input  logic [5:0]      stream_band,
  output logic            stream_ready,
  output logic            stream_skip,

  output logic            line_valid,
  output logic            line_marker,
  output logic [1:0]      line_plane,
  output logic [5:0]      line_band,
  output logic [9:0]      line_number,
  output logic            line_last,
  output logic [1:0]      line_slot,
  input  logic            line_pop,

  input  logic            raster_men,
  input  logic            raster_ren,
  input  logic [7:0]      raster_addr,
  output logic [31:0]     raster_data,

  output logic [2:0]      error_set,
  output logic            tag_valid,
  output logic [1:0]      tag_plane,
  output logic [5:0]      tag_band,

  input  logic            bist_rst_n,
  input  logic            bist_en,
  input  logic            bist_start,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [8:0]      bist_addr,
  input  logic            bist_wdata,
  input  logic            bist_check,
  input  logic            bist_expect,
  input  logic [8:0]      bist_check_addr,
  output logic [2:0]      bist_fail,
  output logic [2:0][8:0] bist_fail_addr
);

  // Mode decoder
  logic        token_valid;
  logic        token_ready;
  logic [2:0]  token_kind;
  logic [2:0]  token_delta;
  logic [11:0] token_run;
  logic        token_run_final;
  logic        token_run_second;
  logic [1:0]  token_status;
  logic [23:0] token_next_offset;
  logic        restart;
  logic [23:0] restart_offset;
  logic        band_active;
  logic [1:0]  band_plane;
  logic [5:0]  band_number;

  mode_decoder u_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .stream_valid      (stream_valid),
    .stream_data       (stream_data),
    .stream_last       (stream_last),
    .stream_pad        (stream_pad),
    .stream_plane      (stream_plane),
    .stream_band       (stream_band),
    .stream_ready      (stream_ready),
    .stream_skip       (stream_skip),
    .token_valid       (token_valid),
    .token_ready       (token_ready),
    .token_kind        (token_kind),
    .token_delta       (token_delta),
    .token_run         (token_run),
    .token_run_final   (token_run_final),
    .token_run_second  (token_run_second),
    .token_status      (token_status),
    .token_next_offset (token_next_offset),
    .restart           (restart),
    .restart_offset    (restart_offset),
    .band_active       (band_active),
    .band_plane        (band_plane),
    .band_number       (band_number)
  );

  assign tag_valid = band_active;
  assign tag_plane = band_plane;
  assign tag_band = band_number;

  // Changing-element engine
  logic [1:0]       change_men;
  logic [1:0]       change_wen;
  logic [1:0]       change_ren;
  logic [1:0][8:0]  change_addr;
  logic [63:0]      change_din;
  logic [1:0][63:0] change_dout;
  logic             event_valid;
  logic [1:0]       event_kind;
  logic [10:0]      event_data;
  logic             event_ready;
  logic             engine_busy;

  change_engine u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .token_valid       (token_valid),
    .token_ready       (token_ready),
    .token_kind        (token_kind),
    .token_delta       (token_delta),
    .token_run         (token_run),
    .token_run_final   (token_run_final),
    .token_run_second  (token_run_second),
    .token_status      (token_status),
    .token_next_offset (token_next_offset),
    .restart           (restart),
    .restart_offset    (restart_offset),
    .band_plane        (band_plane),
    .band_number       (band_number),
    .ram_men           (change_men),
    .ram_wen           (change_wen),
    .ram_ren           (change_ren),
    .ram_addr          (change_addr),
    .ram_din           (change_din),
    .ram_dout          (change_dout),
    .event_valid       (event_valid),
    .event_kind        (event_kind),
    .event_data        (event_data),
    .event_ready       (event_ready),
    .error_set         (error_set),
    .busy              (engine_busy)
  );

  sram_change_512x64 u_change_ram_a (
    .clk             (clk),
    .rst_n           (bist_rst_n),
    .men             (change_men[0]),
    .wen             (change_wen[0]),
    .ren             (change_ren[0]),
    .addr            (change_addr[0]),
    .din             (change_din),
    .bm              ({64{1'b1}}),
    .dout            (change_dout[0]),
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
    .bist_fail       (bist_fail[0]),
    .bist_fail_addr  (bist_fail_addr[0])
  );

  sram_change_512x64 u_change_ram_b (
    .clk             (clk),
    .rst_n           (bist_rst_n),
    .men             (change_men[1]),
    .wen             (change_wen[1]),
    .ren             (change_ren[1]),
    .addr            (change_addr[1]),
    .din             (change_din),
    .bm              ({64{1'b1}}),
    .dout            (change_dout[1]),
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
    .bist_fail       (bist_fail[1]),
    .bist_fail_addr  (bist_fail_addr[1])
  );

  // Raster expander
  logic        write_men;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        expander_busy;
  logic        expander_staging_busy;

  raster_expander u_expander (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_valid  (event_valid),
    .event_kind   (event_kind),
    .event_data   (event_data),
    .event_ready  (event_ready),
    .raster_men   (write_men),
    .raster_addr  (write_addr),
    .raster_din   (write_data),
    .line_valid   (line_valid),
    .line_marker  (line_marker),
    .line_plane   (line_plane),
    .line_band    (line_band),
    .line_number  (line_number),
    .line_last    (line_last),
    .line_slot    (line_slot),
    .line_pop     (line_pop),
    .read_men     (raster_men),
    .read_addr    (raster_addr),
    .busy         (expander_busy),
    .staging_busy (expander_staging_busy)
  );

  // Port A writes on the lane clock, port B is read by the merger on core_clk.
  sram_raster_256x32 u_raster_ram (
    .a_clk           (clk),
    .b_clk           (core_clk),
    .rst_n           (bist_rst_n),
    .a_men           (write_men),
    .a_wen           (write_men),
    .a_addr          (write_addr),
    .a_din           (write_data),
    .b_men           (raster_men),
    .b_ren           (raster_ren),
    .b_addr          (raster_addr),
    .b_dout          (raster_data),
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
    .bist_fail       (bist_fail[2]),
    .bist_fail_addr  (bist_fail_addr[2])
  );

  // Clock request
  // Every term is a register or a decode of registers. The lane's state goes
  // to the gate directly, because some of it can rise while the lane is idle
  // (the decoder's band flag is set by a word taken while only stream_valid
  // runs the clock), and a registered request would then shut the gate in
  // the lane's first busy cycle. The expander's staging registers stand at
  // the raster SRAM's pins, too far from the gate for the same cycle. Each of
  // them is loaded only from expander state that requested the clock in the
  // cycle before, or keeps the value that it had then, so the request of the
  // cycle before, registered on core_clk, covers them. The clock then runs
  // one cycle longer than needed after the lane goes idle.
  // The clock also runs during reset, because a reset that is already low at
  // power-up gives the lane's flops no edge to act on while the gate is shut,
  // and a simulation would then start the lane from its power-up values. The
  // registered request resets to 1, which is the request during reset.
  logic clock_request;
  logic clock_request_q;

  assign clock_request = band_active || engine_busy || expander_busy || !rst_n;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      clock_request_q <= 1'b1;
    else
      clock_request_q <= clock_request || expander_staging_busy;
  end

  assign active = clock_request || clock_request_q;

endmodule
