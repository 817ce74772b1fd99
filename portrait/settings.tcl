source [file join [file dirname [info script]] .. grade1200 settings.tcl]

# outline
# The die is the slot's, 2:3 with the long side south to north, and is never
# rounded up: 614 rows would break the area limit.
set die_size {114.480 167.778}
set core_sites 2080
set core_rows 613
set die_margin 1.08

# ram rows along the north edge, facing pairs as in 1.x
set ram_channel 10.0
set ram_halo 2.0

# pins
set south_ports {rd_valid rd_tag* rd_data*}
set north_ports {rel_* sch_*}
set west_ports {apb_* rst_n presetn test_mode scan_en}
set clock_ports {clk_hbm clk_soc pclk scan_clk clk_core_out}
set scan_ports {scan_in* scan_out*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan chains in strips from south to north, pins on the west edge
set scan_strip_axis y

# spare cells, placed with the logic
set spare_pitch 21.0
