set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# test_mode is set through the TAP before the tester takes over clk
set_case_analysis 1 [get_pins *u_test_mode_buf.u_buf/Y]
# the chains hold still during at-speed capture, and scan_in is read only in shift
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
# Each tile gates its scan_out with scan_en inside, which its timing view can't show, so the
# tiles' scan_out pins are held low here too.
set_case_analysis 0 [get_pins *u_tile*/scan_out*]

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir tap.sdc]

# In test mode the reset synchronizer is bypassed and the tester drives rst_n with clk, so
# rst_n keeps its port budget here and is not bounded as an asynchronous input. The tester
# holds it high through at-speed capture and asserts the core reset only in capture cycles at
# the shift rate, since its paths cross the whole die in one clk cycle. In func mode the same
# reset tree leaves u_rst_sync and is timed at speed.
set_case_analysis 1 [get_ports rst_n]
