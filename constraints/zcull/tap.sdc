source /opt/signoff/sdc.tcl
set tap_outside [at_mean_arrival tck]

# TAP, west
# tdi and tms are sampled on the rising edge of tck and tdo changes on the falling edge, which
# leaves tdo 2 ns inside the block.
set_input_delay {*}$tap_outside -max 8000 [get_ports {tdi tms}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# TAP reset
set_input_delay {*}$tap_outside -max 8000 [get_ports trst_n]
set_input_delay {*}$tap_outside -min 0 [get_ports trst_n]

# trst_n clears every TAP flip-flop asynchronously, and tms is held high across its release, so
# the TAP stays in Test-Logic-Reset whichever tck edge sees the release first. The bound keeps
# its spread inside the block to 2 ns after the 8 ns outside, and removal is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# BIST request, tck to clk
# bist_request is a tck level that u_request_sync brings into clk, so its hold is not checked
# and its path is bounded to one clk cycle.
set_max_delay 690 -ignore_clock_latency -from [get_clocks tck] -to [get_pins *u_request_sync.stage1*/D]
set_false_path -hold -from [get_clocks tck] -to [get_pins *u_request_sync.stage1*/D]

# BIST status, clk to tck
# bist_done is a clk level that u_done_sync brings into tck, so its hold is not checked and its
# path is bounded to one clk cycle.
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_pins *u_done_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins *u_done_sync.stage1*/D]

# Pass and fail are held while bist_done is high and are captured only once the synchronized
# done is high, at least one tck period after done arrives. They are bounded like done, so they
# have settled long before that capture, and their hold is not checked.
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_pins *u_tap*dr_shift*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins *u_tap*dr_shift*/D]

# the core reset clears u_done_sync asynchronously, so that BIST status reads 0 from the
# assertion of rst_n; bist_done is already low when that clear releases, so the release is
# bounded to one clk cycle like the other crossings and its removal is not checked
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_cells *u_done_sync.stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_done_sync.stage*]

# In test mode the core reset is rst_n itself, through the bypass, and the tester drives it with
# clk from the registers' mean arrival, so the bound above would charge it the tree's latency.
# Its clear of u_done_sync is asynchronous to tck, BIST status is not read in the test modes,
# and the synchronizer's two stages take up the release, so the path is not timed.
set_false_path -from [get_ports rst_n] -to [get_cells *u_done_sync.stage*]
