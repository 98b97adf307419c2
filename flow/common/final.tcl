source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/extract.tcl

set corners {slow fast}
open_stage $::env(FINAL_FROM) $corners
run_hook final
set report [report_dir final]

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and layout are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final/$block.v

# the kit has one set of extraction rules, so every corner reads the same parasitics
extract_layout $build_dir/final/$block.spef
read_extracted $build_dir/final/$block.spef $corners
report_stage final
check_antennas -report_file $report/antenna.rpt
run_hook report $report
