{
  "top": "newmarket_agg",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_glitch_free.sv",
    "rtl/clock_mux_test.sv",
    "rtl/mem_sched_64x21.sv",
    "rtl/mem_out_sched_256x32.sv",
    "rtl/mem_dual_128x64.sv",
    "rtl/lane_clocking.sv",
    "rtl/lane_front.sv",
    "rtl/lane_pack.sv",
    "rtl/lane_eb_write.sv",
    "rtl/lane_eb_read.sv",
    "rtl/lane_stats.sv",
    "rtl/lane_rx_access.sv",
    "rtl/lane_regs.sv",
    "rtl/agg_lane.sv",
    "rtl/agg_clocking.sv",
    "rtl/agg_reg_port.sv",
    "rtl/agg_regs.sv",
    "rtl/agg_out_sched.sv",
    "rtl/agg_mux.sv",
    "rtl/agg_stage.sv",
    "rtl/agg_bypass.sv",
    "rtl/agg_counters.sv",
    "rtl/newmarket_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_a_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_b_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "phy0_rx_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy1_rx_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy2_rx_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy3_rx_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy0_ref_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy1_ref_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy2_ref_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "phy3_ref_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
      "port": "phy0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "newmarket_agg_tb",
    "files": [
      "tb/newmarket_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_hs",
      "+test=workload_ls",
      "+test=bypass_hs",
      "+test=bypass_ls",
      "+test=bypass_contention",
      "+test=errors",
      "+test=drift",
      "+test=isp_stall",
      "+test=lock_loss",
      "+test=schedules",
      "+test=resets",
      "+test=rate_switch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agg_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "agg_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/newmarket_agg/config.mk",
    "sdc": [
      "constraints/newmarket_agg_hs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
