# A bad input for the bridge reset order check: the routed ECO database
# with three delay cells added ahead of u_apb_reset_in_core's first stage,
# written to BAD_DB. CHECK_DB names the database.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_all_timing
set pin [get_pins {u_apb_reset_in_core.stage1$_DFF_PN0_/D}]
set location [lmap value [[[ord::get_db_block] findInst {u_apb_reset_in_core.stage1$_DFF_PN0_}] getLocation] {dbu_to_um $value}]
foreach index {1 2 3} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -location $location \
    -buffer_name slow_link -net_name slow_link_net
}
write_db $::env(BAD_DB)
