{
  "top": "bongora_rsd",
  "files": [
    "build/eco3/src/rtl/rsd_pkg.sv",
    "build/eco3/src/rtl/bongora_rsd.sv",
    "build/eco3/src/rtl/rsd_apb.sv",
    "build/eco3/src/rtl/rsd_apb_bridge.sv",
    "build/eco3/src/rtl/rsd_clock_gate.sv",
    "build/eco3/src/rtl/rsd_clock_mux.sv",
    "build/eco3/src/rtl/rsd_clock_mux_side.sv",
    "build/eco3/src/rtl/rsd_counters.sv",
    "build/eco3/src/rtl/rsd_engine_inverse.sv",
    "build/eco3/src/rtl/rsd_error_value.sv",
    "build/eco3/src/rtl/rsd_ingress.sv",
    "build/eco3/src/rtl/rsd_locator.sv",
    "build/eco3/src/rtl/rsd_release.sv",
    "build/eco3/src/rtl/rsd_replay_buffer.sv",
    "build/eco3/src/rtl/rsd_reset_sync.sv",
    "build/eco3/src/rtl/rsd_slow_dispatch.sv",
    "build/eco3/src/rtl/rsd_slow_engine.sv",
    "build/eco3/src/rtl/rsd_sram_2p.sv",
    "build/eco3/src/rtl/rsd_sync.sv",
    "build/eco3/src/rtl/rsd_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hbm",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/eco3/src/tb/rsd_tb_code.sv",
      "build/eco3/src/tb/rsd_tb_scoreboard.sv",
      "build/eco3/src/tb/rsd_tb_traffic.sv",
      "build/eco3/src/tb/rsd_tb_clock.sv",
      "build/eco3/src/tb/rsd_tb_phase_monitor.sv",
      "build/eco3/src/tb/bongora_rsd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.8333",
      "+test=errors +seed=2 +period_ns=0.8333",
      "+test=slow +seed=3 +period_ns=0.8333",
      "+test=reread +seed=4 +period_ns=0.8333",
      "+test=switchover +seed=5 +period_ns=0.8333",
      "+test=resets +seed=6 +period_ns=0.8333",
      "+test=apb +seed=7 +period_ns=0.8333",
      "+test=low +seed=8 +period_ns=0.8333",
      "+test=presetn_stopped +seed=9 +period_ns=0.8333",
      "+test=reset_pairs +seed=10 +period_ns=0.8333",
      "+test=slow_mix +seed=11 +period_ns=0.8333",
      "+test=slow_burst +seed=12 +period_ns=0.8333"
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
      "constraints/eco3/g1200/bongora_rsd_full.sdc"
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
