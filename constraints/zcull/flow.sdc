set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# test_mode, scan_en and bist_active are left free, so that repair sees the shift hold paths,
# the reset bypass of the test modes and the BIST select at once

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir tap.sdc]
source [file join $sdc_dir core_reset.sdc]

# Through the bypass rst_n reaches the core only in the test modes: capture holds it high, and
# shift runs at 5 ns, so repair leaves those paths alone.
set_false_path -from [get_ports rst_n] -through [get_pins *u_reset_bypass.u_cell/Y]

# test_mode changes only while clk is stopped. Its path from the TAP into clk is bounded to one
# clk cycle so that it is not left untimed, and its hold is not checked.
set_max_delay 690 -ignore_clock_latency -through [get_pins *u_test_mode_buf.u_buf/Y]
set_false_path -hold -through [get_pins *u_test_mode_buf.u_buf/Y]

# scan_out is read by the tester only in shift mode, where it has 2 ns of 5 ns, so its setup
# is bounded by the shift budget here
set_max_delay 3000 -to [get_ports scan_out*]

# scan_en changes only in shift mode, where clk runs at 5 ns and the tester takes 2 ns of it;
# in the at-speed modes it is held. Its setup is therefore bounded by the shift budget here,
# and its hold check is kept, so that repair still sees the shift hold paths.
set_max_delay 3000 -from [get_ports scan_en]

# scan_in is read only in shift mode, under the same 5 ns clock and 2 ns tester budget
set_max_delay 3000 -from [get_ports scan_in*]
