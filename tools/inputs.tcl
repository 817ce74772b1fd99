# Sets libraries (SS, for the threshold flavours in vts, the RAM's view
# last, since the first file sets the units) and sources (the package first).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt $vts {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib

set sources [list rtl/rsd_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}

# an equivalence job from its template, with the libraries filled in
proc write_job {template job} {
  global libraries
  set file [open $template]
  set text [read $file]
  close $file
  set quoted [join [lmap library $libraries { format '%s' $library }] {, }]
  set file [open $job w]
  puts -nonewline $file [string map [list @LIBERTY@ $quoted] $text]
  close $file
}
