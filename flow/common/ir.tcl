source $::env(FLOW_DIR)/common/open.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
open_stage $stage typical
run_hook ir

# Vectorless load, as a stand-in for the workload until its activity exists: every input
# toggles at the given rate per cycle and the timer carries that through the logic.
set_power_activity -input -activity $ir_input_activity
estimate_parasitics -placement

set dir $build_dir/$stage/ir
file mkdir $dir
report_power -digits 3 > $dir/power.rpt

# The tile is fed over its supply pins, so every node of the top supply layer is a source.
set results {}
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type FULL -voltage_file $dir/$net.voltage.csv
  set worst 0.0
  set file [open $dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  lappend results $net $worst
}

set report [open $dir/ir.rpt w]
foreach {net worst} $results {
  puts $report [format "%s worst_drop_mv %.3f drop_pct %.3f limit_pct %.2f" \
    $net [expr {$worst * 1000}] [expr {100.0 * $worst / $supply_volts}] $ir_limit_pct]
}
close $report
puts [string trim [read [set file [open $dir/ir.rpt]]]]
close $file
