rtl/rsd_pkg.sv
rtl/rsd_sync.sv
rtl/rsd_reset_sync.sv
rtl/rsd_clock_gate.sv
rtl/rsd_apb.sv
rtl/rsd_apb_bridge.sv
rtl/rsd_counters.sv
tb/unit/regs_tb.sv
