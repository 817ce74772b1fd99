# small pictures of the final layout for the README, from the routed DEF
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(PICTURE_DEF)
set out_dir $::env(PICTURE_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

# cells and signal wires, without the supply straps
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/layout.png
