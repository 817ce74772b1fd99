source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $flow_dir/6_detail_place.def

# cells and pins, without the supply straps
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/6_detail_place.png
