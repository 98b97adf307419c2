source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/reports.tcl

open_stage scan {slow fast}
run_hook place

global_placement -timing_driven -density $place_density -skip_io

# scan chains in placement order
set chain_lengths [stitch_scan_chains $scan_chains $scan_enable $clock_port $lockup_master $scan_gate_master]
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
