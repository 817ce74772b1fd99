rtl/rsd_pkg.sv
rtl/rsd_sync.sv
rtl/rsd_reset_sync.sv
rtl/rsd_clock_gate.sv
rtl/rsd_clock_mux_side.sv
rtl/rsd_clock_mux.sv
rtl/rsd_sram_2p.sv
sim/fakeregfile_128x64.sv
rtl/rsd_ingress.sv
rtl/rsd_syndrome.sv
rtl/rsd_locator.sv
rtl/rsd_error_value.sv
rtl/rsd_replay_buffer.sv
rtl/rsd_slow_dispatch.sv
rtl/rsd_engine_inverse.sv
rtl/rsd_slow_engine.sv
rtl/rsd_release.sv
rtl/rsd_counters.sv
rtl/rsd_apb.sv
rtl/rsd_apb_bridge.sv
rtl/bongora_rsd.sv
tb/rsd_tb_code.sv
tb/rsd_tb_scoreboard.sv
tb/rsd_tb_traffic.sv
tb/rsd_tb_clock.sv
tb/rsd_tb_phase_monitor.sv
tb/bongora_rsd_tb.sv
