source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

load_stage 1_floorplan

foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on M8 and M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layers -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Stock via arrays break the deck's cut spacing between M6 and M7 and between
# M8 and M9, so those cuts get wider pitches. M7 straps join the horizontal M6
# and M8 straps.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# The ram grid's halo is kept under the rows' halo in y, so the core straps
# still reach the top rail below the ram row.
define_pdn_grid -name ram_grid -macro -cells $ram_master -voltage_domains CORE \
  -halo [list $ram_halo [expr {$ram_halo / 2}] $ram_halo [expr {$ram_halo / 2}]]

# ram straps, M5 across each ram onto its M4 supply pins
add_pdn_stripe -grid ram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.344 -offset 0.3
add_pdn_connect -grid ram_grid -layers {M4 M5}
add_pdn_connect -grid ram_grid -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power_grid
