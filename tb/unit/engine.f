rtl/rsd_pkg.sv
rtl/rsd_engine_inverse.sv
rtl/rsd_slow_engine.sv
tb/unit/engine_tb.sv
