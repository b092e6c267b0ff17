{
  "top": "tcspc_slice",
  "files": [
    "rtl/sram_2p512x16.sv",
    "rtl/front_end.sv",
    "rtl/slice_config.sv",
    "rtl/event_xfer.sv",
    "rtl/page_unit.sv",
    "rtl/tcspc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "hclk", "period_ns": 8.3334, "target_ns": 8.3334},
    {"port": "tclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "hrst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tcspc_tb",
    "files": ["BENCH_FILES"],
    "instance": "dut.u_slice0",
    "plusargs": {"workload": "+test=workload"}
  },
  "spec": "doc/specification.rst",
  "model": "model/tcspc_model.py",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcspc_slice/config.mk",
    "sdc": ["constraints/tcspc_slice.sdc"]
  },
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
