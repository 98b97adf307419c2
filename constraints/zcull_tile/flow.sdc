set sdc_dir [file dirname [info script]]

create_clock -name clk -period 690 [get_ports clk]

# scan_en is left free, so that repair sees the hold paths along the chains

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
