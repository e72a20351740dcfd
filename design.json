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
    "rtl/ingress_buffer.sv",
    "rtl/merge.sv",
    "rtl/split.sv",
    "rtl/egress_buffer.sv",
    "rtl/port_tx.sv",
    "rtl/csr.sv",
    "rtl/ilkn_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941176, "target_ns": 0.941176}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_port_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
