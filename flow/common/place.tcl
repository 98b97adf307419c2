source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/reports.tcl

open_stage scan {slow fast}
run_hook place

# Pins left to float turn the placer's timing aims off, so a block whose pins are all fixed
# in the floorplan says so (place_skip_io 0).
set place_options {}
if {![info exists place_skip_io] || $place_skip_io} {
  lappend place_options -skip_io
}
global_placement -timing_driven -density $place_density {*}$place_options

# scan chains in placement order, by the block's own plan where it has one
if {[file exists $flow_dir/$block/scan_chains.tcl]} {
  source $flow_dir/$block/scan_chains.tcl
  file mkdir $build_dir/place/reports
  set chain_lengths [stitch_block_chains]
} else {
  set chain_lengths [stitch_scan_chains $scan_chains $scan_enable $clock_port $lockup_master $scan_gate_master]
}
puts "place: scan chains of [join $chain_lengths {, }] flops"
detailed_placement

# a buffer at every port, so that the pins see one known cell
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set report [report_dir place]
set chain_file [open $report/chains.rpt w]
puts $chain_file "chains [join $chain_lengths { }]"
close $chain_file
report_stage place
run_hook report $report

save_stage place
