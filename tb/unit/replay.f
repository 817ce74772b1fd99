rtl/rsd_pkg.sv
rtl/rsd_sram_2p.sv
sim/fakeregfile_128x64.sv
rtl/rsd_clock_gate.sv
rtl/rsd_replay_buffer.sv
rtl/rsd_slow_dispatch.sv
rtl/rsd_release.sv
tb/unit/replay_tb.sv
