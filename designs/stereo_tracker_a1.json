{
  "top": "stereo_tracker",
  "files": [
    "build/a1/src/rtl/sram_256x64.sv",
    "build/a1/src/rtl/sram_256x128.sv",
    "build/a1/src/rtl/clock_gate.sv",
    "build/a1/src/rtl/sync_2ff.sv",
    "build/a1/src/rtl/reset_sync.sv",
    "build/a1/src/rtl/cdc_handshake.sv",
    "build/a1/src/rtl/pix_ingress.sv",
    "build/a1/src/rtl/row_align.sv",
    "build/a1/src/rtl/line_buffer.sv",
    "build/a1/src/rtl/census_7x7.sv",
    "build/a1/src/rtl/fast_corner.sv",
    "build/a1/src/rtl/corner_nms.sv",
    "build/a1/src/rtl/candidate_queue.sv",
    "build/a1/src/rtl/census_ring.sv",
    "build/a1/src/rtl/cost_compare.sv",
    "build/a1/src/rtl/disparity_lane.sv",
    "build/a1/src/rtl/disparity_engine.sv",
    "build/a1/src/rtl/feature_tracker.sv",
    "build/a1/src/rtl/triangulate.sv",
    "build/a1/src/rtl/result_egress.sv",
    "build/a1/src/rtl/result_crc.sv",
    "build/a1/src/rtl/ahb_regs.sv",
    "build/a1/src/rtl/stereo_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stereo_tracker_tb",
    "files": [
      "build/a1/src/tb/stereo_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/a1/src/tests/cases"
    ],
    "seconds": 31,
    "plusargs": [
      "+test=workload +case=build/a1/src/tests/cases/workload",
      "+test=registers +case=build/a1/src/tests/cases/framing",
      "+test=density +case=build/a1/src/tests/cases/dense_rows +then=build/a1/src/tests/cases/half_pixel",
      "+test=reset_status +case=build/a1/src/tests/cases/dropped +start_case=build/a1/src/tests/cases/borders",
      "+test=backpressure +case=build/a1/src/tests/cases/random_dots +gaps=20 +then=build/a1/src/tests/cases/edges",
      "+test=reset_core +case=build/a1/src/tests/cases/workload +stall=30",
      "+test=reset_ahb +case=build/a1/src/tests/cases/calibration +stall=30",
      "+test=plain +case=build/a1/src/tests/cases/empty_band +gaps=10 +stall=10 +then=build/a1/src/tests/cases/restart",
      "+test=plain +case=build/a1/src/tests/cases/borders +gaps=10 +stall=10 +then=build/a1/src/tests/cases/row_tags",
      "+test=crc_resets +case=build/a1/src/tests/cases/ties +frames=300 +then=build/a1/src/tests/cases/texture",
      "+test=crc_holds +case=build/a1/src/tests/cases/tracks +then=build/a1/src/tests/cases/tall",
      "+test=gaps +case=build/a1/src/tests/cases/random_dots +gaps=30 +stall=30 +seed=2"
    ]
  },
  "spec": "build/a1/src/doc/specification.rst",
  "model": "build/a1/src/model/stereo_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stereo_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_rate_fps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
