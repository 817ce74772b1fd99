rtl/rsd_pkg.sv
rtl/rsd_clock_gate.sv
rtl/rsd_ingress.sv
tb/unit/ingress_tb.sv
