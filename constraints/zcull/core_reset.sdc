# rst_n is asynchronous in these modes, so its 275 ps outside count from the clock's source edge
# and not from the registers' mean arrival, which would add the tree's latency to a path that
# no register launches
set_input_delay 275 -clock clk -max [get_ports rst_n]
set_input_delay 0 -clock clk -min [get_ports rst_n]

# rst_n is asserted asynchronously and released through u_rst_sync. Its paths to the
# synchronizer's clears are bounded to one clk cycle, the 275 ps outside included, and removal
# is not checked.
set_max_delay 690 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells *u_rst_sync.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells *u_rst_sync.stage*]
