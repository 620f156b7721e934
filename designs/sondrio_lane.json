{
  "top": "sondrio_lane",
  "files": [
    "rtl/sondrio_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/mbist_engine.sv",
    "rtl/sort8.sv",
    "rtl/lane_tile_buffer.sv",
    "rtl/lane_tag_store.sv",
    "rtl/lane_scale_recip.sv",
    "rtl/weight_table.sv",
    "rtl/recip_rom.sv",
    "rtl/ring_compress.sv",
    "rtl/lane_ring.sv",
    "rtl/lane_finish.sv",
    "rtl/sondrio_lane.sv"
  ],
  "inc": ["rtl/x4"],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/lane_workload.txt",
      "+test=gaps +case=tests/cases/lane_gaps.txt",
      "+test=inflight +case=tests/cases/lane_inflight.txt",
      "+test=extremes +case=tests/cases/lane_extremes.txt",
      "+test=tags +case=tests/cases/lane_tags.txt",
      "+test=settings +case=tests/cases/lane_settings.txt",
      "+test=table +case=tests/cases/lane_table.txt",
      "+test=resets +case=tests/cases/lane_resets.txt",
      "+test=mbist +case=tests/cases/lane_mbist.txt",
      "+test=random +case=tests/cases/lane_random1.txt",
      "+test=random +case=tests/cases/lane_random2.txt",
      "+test=outlier"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sondrio_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/sondrio_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "SEU hardening of recursive moving-average filters, Section IV.A, equation (2)"
    ]
  }
}
