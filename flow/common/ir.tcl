source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/bumps.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$build_dir/$stage/ir"}]
open_stage $stage typical
run_hook ir

# Vectorless load, as a stand-in for the workload until its activity exists: every input
# toggles at the given rate per cycle and the timer carries that through the logic.
set_power_activity -input -activity $ir_input_activity
estimate_parasitics -placement

file mkdir $dir
report_power -digits 3 > $dir/power.rpt

# Macros whose Liberty gives no power for this take a fixed figure per instance. IR_MACRO_POWER
# (master watts ...) changes a figure for one run.
set fixed_watts 0.0
if {[info exists macro_power]} {
  set powers $macro_power
  if {[info exists ::env(IR_MACRO_POWER)]} {
    set powers [dict merge $powers $::env(IR_MACRO_POWER)]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $powers $master]} {
      set watts [dict get $powers $master]
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set fixed_watts [expr {$fixed_watts + $watts}]
    }
  }
}
set file [open $dir/power.rpt a]
puts $file [format "macros at fixed power: %.3f mW" [expr {$fixed_watts * 1000}]]
close $file

# supply layers that the platform gives no resistance
if {[info exists supply_layer_rc]} {
  foreach {layer resistance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# A block with bumps is fed at points on its top supply straps under each pad, as the
# sign-off feeds it; otherwise every node of the top supply layer is a source, as a parent
# feeds a block over its pins.
set results {}
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[info exists bump_pitch]} {
    set file [open $dir/$net.vsrc w]
    foreach point [bump_points $top_supply_layer $bump_pitch $bump_pad] {
      lassign $point point_net x y
      if {$point_net eq $net} {
        puts $file "$x, $y, 1.0, $volts"
      }
    }
    close $file
    analyze_power_grid -net $net -vsrc $dir/$net.vsrc -voltage_file $dir/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $dir/$net.voltage.csv
  }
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
