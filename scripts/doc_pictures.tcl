# small pictures of the final layout for the README, from the routed DEF;
# run in the viewer's session (-gui) with an offscreen display
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [file normalize $::env(PICTURE_DEF)]
set out_dir [file normalize $::env(PICTURE_DIR)]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# cells and signal wires, without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution 0.25 $out_dir/layout.png

# congestion of a fresh global route over the final placement, since the
# routed database keeps no congestion map
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M7
global_route -allow_congestion
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -resolution 0.25 $out_dir/congestion.png
exit
