# The chip applies its own drivers, loads, uncertainty and derates to these views, so they are
# left out here. A driver on clk would also be counted into every arc of the views.
set sdc_dir [file join [file dirname [info script]] .. zcull]

source [file join $sdc_dir clocks.sdc]

# functional mode
set_case_analysis 0 [get_pins *u_test_mode_buf.u_buf/Y]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_pins *u_tile*/scan_out*]
set_case_analysis 0 [get_pins *u_bist_active_buf.u_buf/Y]
