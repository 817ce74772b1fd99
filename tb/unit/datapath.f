rtl/rsd_pkg.sv
rtl/rsd_clock_gate.sv
rtl/rsd_syndrome.sv
rtl/rsd_locator.sv
rtl/rsd_error_value.sv
tb/unit/datapath_tb.sv
