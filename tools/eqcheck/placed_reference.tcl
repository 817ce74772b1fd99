# gatesyn tools/eqcheck/placed_reference.tcl OUT_DIR NUM_ENGINES
lassign $argv out_dir num_engines
if {$out_dir eq "" || ![string is integer -strict $num_engines]} {
  error "usage: gatesyn tools/eqcheck/placed_reference.tcl OUT_DIR NUM_ENGINES"
}
file mkdir $out_dir/in

# Layout may use every threshold flavour.
set vts {LVT RVT SLVT}
source tools/inputs.tcl
foreach library $libraries {
  read_liberty $library
}
read_rtl -top bongora_rsd -parameter NUM_ENGINES=$num_engines {*}$sources

# The RTL ties scan_out low and layout drives it from the chains, so neither
# side compares it.
remove_ports scan_out

write_reference -findings $out_dir/in/bongora_rsd.ref.found $out_dir/in/bongora_rsd.ref.v
write_job tools/eqcheck/bongora_rsd_placed.yaml $out_dir/job.yaml
