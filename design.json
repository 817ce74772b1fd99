{
  "top": "bongora_rsd",
  "files": [
    "rtl/rsd_pkg.sv",
    "rtl/bongora_rsd.sv",
    "rtl/rsd_apb.sv",
    "rtl/rsd_apb_bridge.sv",
    "rtl/rsd_clock_gate.sv",
    "rtl/rsd_clock_mux.sv",
    "rtl/rsd_clock_mux_side.sv",
    "rtl/rsd_counters.sv",
    "rtl/rsd_engine_inverse.sv",
    "rtl/rsd_error_value.sv",
    "rtl/rsd_ingress.sv",
    "rtl/rsd_locator.sv",
    "rtl/rsd_release.sv",
    "rtl/rsd_replay_buffer.sv",
    "rtl/rsd_reset_sync.sv",
    "rtl/rsd_slow_dispatch.sv",
    "rtl/rsd_slow_engine.sv",
    "rtl/rsd_sram_2p.sv",
    "rtl/rsd_sync.sv",
    "rtl/rsd_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hbm",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_soc",
      "period_ns": 1.3334,
      "target_ns": 1.3334
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bongora_rsd_tb",
    "files": [
      "tb/rsd_tb_code.sv",
      "tb/rsd_tb_scoreboard.sv",
      "tb/rsd_tb_traffic.sv",
      "tb/rsd_tb_clock.sv",
      "tb/rsd_tb_phase_monitor.sv",
      "tb/bongora_rsd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2",
      "+test=slow +seed=3",
      "+test=reread +seed=4",
      "+test=switchover +seed=5",
      "+test=resets +seed=6",
      "+test=apb +seed=7",
      "+test=low +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bongora_rsd_full.sdc"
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
