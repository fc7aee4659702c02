{
  "top": "lidar_seg",
  "files": [
    "rtl/lidar_pkg.sv",
    "rtl/lidar_cg.sv",
    "rtl/lidar_sync.sv",
    "rtl/lidar_rst_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/cfg_ring.sv",
    "rtl/cfg_sync.sv",
    "rtl/ret_ingest.sv",
    "rtl/prev_lane.sv",
    "rtl/ground_filter.sv",
    "rtl/beam_lane.sv",
    "rtl/neighbor_test.sv",
    "rtl/union_find.sv",
    "rtl/acc_lane.sv",
    "rtl/emitter.sv",
    "rtl/label_out.sv",
    "rtl/obj_out.sv",
    "rtl/lidar_seg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lidar_seg_tb",
    "files": [
      "tb/lidar_seg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shapes",
      "+test=seam",
      "+test=merges",
      "+test=ring",
      "+test=flush",
      "+test=exhaust",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lidar_seg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "returns_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
