source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$block/clock.tcl

open_stage place {slow fast}
run_hook cts

# a block's clock plan may take sinks off the tree while it is built and hang them on it after
if {[info procs before_clock_tree] ne ""} {
  before_clock_tree
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span \
  {*}[run_hook cts_options]
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}

# Port delays count from the tree's mean arrival, so the constraints are read again once
# the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [report_dir cts]
report_stage cts
report_clock_skew > $report/skew.rpt
run_hook report $report

save_stage cts
