# rst_n is asserted asynchronously and released through u_rst_sync. Its paths to the
# synchronizer's clears are bounded to one clk cycle, the 275 ps outside included, and removal
# is not checked.
set_max_delay 690 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells *u_rst_sync.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells *u_rst_sync.stage*]
