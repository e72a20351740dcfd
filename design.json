{
  "top": "ilkn_bridge",
  "files": [
    "rtl/ilkn_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/clock_reset.sv",
    "rtl/port_rx.sv",
    "rtl/ingress_staging.sv",
    "rtl/ingress_tags.sv",
    "rtl/ingress_buffer.sv",
    "rtl/merge_scheduler.sv",
    "rtl/merge_packer.sv",
    "rtl/merge.sv",
    "rtl/split.sv",
    "rtl/egress_buffer.sv",
    "rtl/port_tx.sv",
    "rtl/csr_axi.sv",
    "rtl/csr_config.sv",
    "rtl/csr_counters.sv",
    "rtl/csr.sv",
    "rtl/ilkn_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilkn_bridge_tb",
    "files": [
      "sim/ICGx2_ASAP7_75t_L.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_256x256.sv",
      "tb/ilkn_ref_model.sv",
      "tb/ilkn_tb_pkg.sv",
      "tb/ilkn_bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=egress_run",
      "+test=pfc",
      "+test=calendar",
      "+test=overflow",
      "+test=config",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_port",
      "+test=latency",
      "+test=test_mode"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ilkn_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
