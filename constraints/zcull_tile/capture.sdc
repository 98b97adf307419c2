set sdc_dir [file dirname [info script]]

create_clock -name clk -period 690 [get_ports clk]

# the chains hold still during at-speed capture
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
