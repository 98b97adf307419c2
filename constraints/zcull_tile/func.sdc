set sdc_dir [file dirname [info script]]

create_clock -name clk -period 690 [get_ports clk]

# the chains shift only in shift mode
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
