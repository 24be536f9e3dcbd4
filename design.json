{
  "top": "luma_fusion",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x256.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/log2_converter.v",
    "rtl/antilog_converter.v",
    "rtl/stream_slice.v",
    "rtl/stream_ingress.v",
    "rtl/line_packer.v",
    "rtl/line_unpacker.v",
    "rtl/pyramid_builder.v",
    "rtl/line_buffer.v",
    "rtl/level_buffer.v",
    "rtl/bilinear_warp.v",
    "rtl/guided_filter.v",
    "rtl/stream_egress.v",
    "rtl/pixel_core.v",
    "rtl/search_geometry.v",
    "rtl/search_stream.v",
    "rtl/search_shift.v",
    "rtl/search_merge.v",
    "rtl/search_extract.v",
    "rtl/search_quarter_window.v",
    "rtl/search_window.v",
    "rtl/sad_engine.v",
    "rtl/search_scheduler.v",
    "rtl/vector_step.v",
    "rtl/vector_select.v",
    "rtl/vector_store.v",
    "rtl/search_core.v",
    "rtl/handshake_crossing.v",
    "rtl/apb_regs.v",
    "rtl/luma_fusion.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "luma_fusion_tb",
    "files": [
      "tb/luma_fusion_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=still",
      "+test=worstcase",
      "+test=banks",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset_one",
      "+test=apb_reset_two",
      "+test=apb",
      "+test=detail"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lfe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/luma_fusion_func.sdc",
      "constraints/luma_fusion_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
