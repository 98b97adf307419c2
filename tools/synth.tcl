set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# slow corner cells first, since the first library sets the units; macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair one to one with the source, because the rtl check cannot follow merged ones
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# the constraints source the sign-off's port-budget procedures from outside the repository
set sdc_options {}
foreach dir $::env(SDC_READ_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# instantiated clock gates and fixed buffers stay as written
foreach pattern $::env(SYNTH_DONT_TOUCH) {
  set cells [concat [get_cells -quiet $pattern] [get_cells -quiet -hierarchical $pattern]]
  if {[llength $cells]} {
    set_dont_touch $cells
  } else {
    puts "synth: no instance matches $pattern"
  }
}

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $out

report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 20 > $reports/checks.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
