{
  "top": "gannet_sf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/hit_mem.sv",
    "rtl/road_list.sv",
    "rtl/readout_pipe.sv",
    "rtl/hit_writer.sv",
    "rtl/coarse_scan.sv",
    "rtl/vote_head.sv",
    "rtl/slope_column.sv",
    "rtl/pass_control.sv",
    "rtl/segment_out.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_cdc.sv",
    "rtl/status_cdc.sv",
    "rtl/mem_test.sv",
    "rtl/gannet_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gannet_sf_tb",
    "files": [
      "tb/memory_faults.sv",
      "tb/gannet_sf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=commit",
      "+test=edges",
      "+test=back_to_back",
      "+test=random",
      "+test=wrap",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_commit",
      "+test=mem_test"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gannet_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gannet_sf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_road_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
