set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# test_mode stays low outside the test modes
set_case_analysis 0 [get_pins *u_test_mode_buf.u_buf/Y]
# the chains shift only in shift mode, and scan_in is read only then
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
# Each tile gates its scan_out with scan_en inside, which its timing view can't show, so the
# tiles' scan_out pins are held low here too.
set_case_analysis 0 [get_pins *u_tile*/scan_out*]

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir tap.sdc]
source [file join $sdc_dir core_reset.sdc]
