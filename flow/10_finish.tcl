source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set backend_dir $::env(BACKEND_DIR)
file mkdir $backend_dir/reports

# The ECO stage sources this file with its own design loaded and its own
# stage name, so that both write the same views.
if {![info exists finish_stage]} {
  set finish_stage 10_finish

  read_db $backend_dir/9_detail_route.odb
  set ::clock_tree_built 1
  read_all_timing
}

# fill, each threshold voltage with its own
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# SLVT share of the cells, fill and taps left out
set slvt_limit 0.35
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $fill_cells && $name ne $tap_cell && [regexp {_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {double([dict get $counts SL]) / $cell_count}]
puts [format "%s cells by threshold voltage: %d RVT, %d LVT, %d SLVT (%.1f%%)" $finish_stage \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of all, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

tee -quiet -variable drc "detailed_route -check_only"
if {![regexp {Number of violations = ([0-9]+)} $drc -> violations]} {
  error "the router's check gave no violation count"
}
puts "$finish_stage router violations: $violations"

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $backend_dir/$finish_stage.odb
write_def $backend_dir/$finish_stage.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $backend_dir/$finish_stage.v

# timing on extracted wires, one rule set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/$finish_stage.spef
read_spef $backend_dir/$finish_stage.spef
scene_slacks $finish_stage
with_test_inputs_free {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach mode {full low} {
  set_mode $mode
  report_clock_latency -clocks clk_core
  report_clock_skew -clocks clk_core
}
set_mode full
report_design_area
foreach mode $modes {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -scenes [list ${mode}_slow ${mode}_fast] > $backend_dir/reports/$finish_stage.$mode.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -scenes [list ${mode}_slow ${mode}_fast] > $backend_dir/reports/$finish_stage.$mode.hold.rpt
}

# GDS from the routed DEF and the cells' own layouts, by KLayout
set merge_script $backend_dir/$finish_stage.merge.py
set file [open $merge_script w]
puts $file {import re
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = pya.Layout()
for path in cell_gds.split():
    library.read(path)

macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

# Cells without a layout, as the rams, stay empty boxes.
replaced = 0
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    if library.has_cell(cell.name):
        cell.copy_tree(library.cell(cell.name))
        replaced += 1
    elif re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
    else:
        raise RuntimeError("no layout for cell " + cell.name)

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds, save)
print("merged %d cell layouts, left empty: %s" % (replaced, " ".join(sorted(empty)) or "none"))
}
close $file

set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
file delete $backend_dir/$finish_stage.gds
puts [exec klayout -zz -rd lyt=$platform_dir/KLayout/asap7.lyt \
  -rd def_file=$backend_dir/$finish_stage.def -rd gds=$backend_dir/$finish_stage.gds \
  -rd lefs=[join [concat $tech_lef $cell_lefs]] -rd cell_gds=[join $cell_gds] \
  -rd allow_empty=fakeregfile_.* -r $merge_script 2>@1]

# Pictures by OpenROAD from the DEF, in its window system without a screen,
# which alone fills the heat maps. The congestion map is OpenROAD's own
# global route of the final placement, with the signal wires taken off.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
set layer_range [join $signal_layers -]
set picture_script $backend_dir/$finish_stage.pictures.tcl
set file [open $picture_script w]
puts $file [subst -nocommands {if {[catch {
  read_lef $tech_lef
  foreach lef {$cell_lefs} {
    read_lef \$lef
  }
  read_def $backend_dir/$finish_stage.def
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area {$area} -resolution 0.1 $backend_dir/$finish_stage.png

  foreach net [[ord::get_db_block] getNets] {
    if {![\$net isSpecial] && [\$net getWire] ne "NULL"} {
      odb::dbWire_destroy [\$net getWire]
    }
  }
  set_routing_layers -signal $layer_range
  global_route -allow_congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -area {$area} -resolution 0.1 $backend_dir/$finish_stage.congestion.png
} message]} {
  puts "error: \$message"
  exit 1
}
exit}]
close $file
set env(QT_QPA_PLATFORM) offscreen
file delete $backend_dir/$finish_stage.png $backend_dir/$finish_stage.congestion.png
exec timeout 900 openroad -threads $thread_count -gui -no_init $picture_script \
  > $backend_dir/reports/$finish_stage.pictures.log 2>@1
foreach picture [list $finish_stage.png $finish_stage.congestion.png] {
  if {![file exists $backend_dir/$picture]} {
    error "no picture $picture"
  }
}
