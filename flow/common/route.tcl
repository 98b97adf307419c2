source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$block/clock.tcl

open_stage cts {slow fast}
run_hook route
set report [report_dir route]

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
# A block may leave a little overflow to the detailed router, which has cleared such at the top.
set route_options {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend route_options -allow_congestion
}
global_route -congestion_iterations 50 -congestion_report_file $report/congestion.rpt -verbose {*}$route_options

# repair on global routes, then the routes of the changed nets again
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report/congestion_after_repair.rpt

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $report/drc.rpt -verbose 1

estimate_parasitics -global_routing
report_stage route
run_hook report $report

save_stage route
