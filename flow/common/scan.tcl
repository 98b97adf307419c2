source $::env(FLOW_DIR)/common/open.tcl

open_stage floorplan slow
run_hook scan

set db [ord::get_db]
set db_block [ord::get_db_block]
set enable_net [[$db_block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "scan enable port $scan_enable drives nothing"
}

# Flops become mux-D scan flops of the same drive and threshold, under the same name.
# The scan input stays open until the chains are stitched after global placement.
array set twin $scan_flops
set swapped 0
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([^_]+)(_.*)$} $master_name -> base suffix] || ![info exists twin($base)]} {
    continue
  }
  set new_master [$db findMaster $twin($base)$suffix]
  if {$new_master eq "NULL"} {
    error "no scan twin $twin($base)$suffix for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $db_block $new_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect

set report [open [report_dir scan]/scan.rpt w]
puts $report "scan_flops $swapped"
close $report
puts "scan: $swapped flops swapped for scan flops"

save_stage scan
