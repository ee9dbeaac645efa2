{
  "top": "goldenrod_mmr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_divider.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_queue_512x32.sv",
    "rtl/sram_change_512x64.sv",
    "rtl/sram_raster_256x32.sv",
    "rtl/link_receiver.sv",
    "rtl/async_fifo.sv",
    "rtl/dispatch_lane.sv",
    "rtl/dispatcher.sv",
    "rtl/bit_aligner.sv",
    "rtl/mode_decoder.sv",
    "rtl/change_engine.sv",
    "rtl/raster_expander.sv",
    "rtl/decode_lane.sv",
    "rtl/output_merger.sv",
    "rtl/output_port.sv",
    "rtl/spi_regs.sv",
    "rtl/tap_controller.sv",
    "rtl/boundary_scan.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/goldenrod_core.sv",
    "rtl/goldenrod_mmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goldenrod_tb",
    "files": [
      "tb/goldenrod_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=mixed +case=mixed",
      "+test=lines +case=lines",
      "+test=lines +case=dense_jumps",
      "+test=errors +case=errors",
      "+test=errors +case=lane_change",
      "+test=link_rules",
      "+test=resets +case=short",
      "+test=spi",
      "+test=tap",
      "+test=mbist +case=short",
      "+test=stall +case=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "press_lines_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
