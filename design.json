{
  "top": "sondrio_ref",
  "files": [
    "rtl/sondrio_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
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
    "rtl/sondrio_lane.sv",
    "rtl/stream_in.sv",
    "rtl/scale_map.sv",
    "rtl/merge_out.sv",
    "rtl/cfg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/jtag_tap.sv",
    "rtl/top_mbist.sv",
    "rtl/sondrio_ref.sv"
  ],
  "inc": ["rtl/x4"],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sondrio_tb",
    "files": [
      "tb/sondrio_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/workload.txt",
      "+test=gaps +case=tests/cases/gaps.txt",
      "+test=inflight +case=tests/cases/inflight.txt",
      "+test=extremes +case=tests/cases/extremes.txt",
      "+test=tags +case=tests/cases/tags.txt",
      "+test=midflight +case=tests/cases/midflight.txt",
      "+test=phase +case=tests/cases/phase.txt",
      "+test=table +case=tests/cases/table.txt",
      "+test=registers",
      "+test=resets +case=tests/cases/resets.txt",
      "+test=mbist",
      "+test=jtag"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sondrio_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "sondrio_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/sondrio_ref.func.sdc",
      "flow/sdc/sondrio_ref.shift.sdc",
      "flow/sdc/sondrio_ref.mbist.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_at_channels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SEU hardening of recursive moving-average filters, Section IV.A, equation (2)"
    ]
  }
}
