# Parasitics of a routed DEF, for the flow's timing after routing. The router's own extraction
# leaves out the via resistance that the platform gives, so that long nets read faster than at
# sign-off; OpenROAD's extraction takes the cut layers' resistance from the technology.
foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  puts "extract: no via resistance in the platform's RC settings"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
