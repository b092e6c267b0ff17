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
    {
      "port": "hclk",
      "period_ns": 8.3334,
      "target_ns": 8.3334
    },
    {
      "port": "tclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "hrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcspc_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_reset.sv",
      "rtl/ring_node.sv",
      "rtl/register_file.sv",
      "rtl/slice_registers.sv",
      "rtl/queue_registers.sv",
      "rtl/page_registers.sv",
      "rtl/ring_master.sv",
      "rtl/channel_queue.sv",
      "rtl/round_robin32.sv",
      "rtl/bank_alloc.sv",
      "rtl/page_ctrl.sv",
      "rtl/drain_ctrl.sv",
      "rtl/drain_fifo.sv",
      "rtl/readout.sv",
      "rtl/tcspc_top.sv",
      "tb/tcspc_bench_pkg.sv",
      "tb/clock_source.sv",
      "tb/tdc_model.sv",
      "tb/ring_controller.sv",
      "tb/stream_sink.sv",
      "tb/histogram_scoreboard.sv",
      "tb/tcspc_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": {
      "workload": "+test=workload +seed=1",
      "one_bank": "+test=one_bank +seed=2",
      "drain": "+test=drain +seed=3",
      "resets": "+test=resets +seed=4",
      "link": "+test=link +seed=5",
      "ring": "+test=ring +seed=6",
      "markers": "+test=markers +seed=7",
      "config": "+test=config +seed=8",
      "saturate": "+test=saturate +seed=9",
      "random": "+test=random +seed=10"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/tcspc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcspc_slice/config.mk",
    "sdc": [
      "constraints/tcspc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
