{
  "top": "merced_hn",
  "files": [
    "rtl/hn_pkg.sv",
    "rtl/hn_sync.sv",
    "rtl/hn_reset_sync.sv",
    "rtl/hn_clock_gate.sv",
    "rtl/hn_sram_256x48.sv",
    "rtl/hn_sram_64x64.sv",
    "rtl/hn_async_fifo.sv",
    "rtl/hn_axi_core.sv",
    "rtl/hn_axi_mem.sv",
    "rtl/hn_axi_bridge.sv",
    "rtl/hn_rx_queue.sv",
    "rtl/hn_port.sv",
    "rtl/hn_req_arb.sv",
    "rtl/hn_config.sv",
    "rtl/hn_retry.sv",
    "rtl/hn_tracker_entry.sv",
    "rtl/hn_tracker.sv",
    "rtl/hn_snoop.sv",
    "rtl/hn_ctx.sv",
    "rtl/hn_databuf.sv",
    "rtl/hn_mem_issue.sv",
    "rtl/hn_rsp.sv",
    "rtl/merced_hn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merced_hn_tb",
    "files": [
      "tb/hn_tb_pkg.sv",
      "tb/hn_tb_credit_sink.sv",
      "tb/hn_tb_memory.sv",
      "tb/merced_hn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=retry",
      "+test=config",
      "+test=timeout",
      "+test=writes",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2 +mem_period_ns=13.7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hn_ref.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
