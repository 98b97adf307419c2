set sdc_dir [file dirname [info script]]

create_clock -name clk -period 5000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# test_mode is set through the TAP before the tester takes over clk
set_case_analysis 1 [get_pins *u_test_mode_buf.u_buf/Y]
# scan shift at 200 MHz
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester drives and reads every port but the TAP on clk, with 2 ns outside. scan_en holds
# the divider's gate open, so the AXI4-Lite ports are timed on clk too.
set tester_inputs [get_ports -filter "direction == input" {rast_* sc_* tm_* s_axi_* axi_clk_en rst_n scan_en scan_in*}]
set tester_outputs [get_ports -filter "direction == output" {rast_* sc_* tm_* s_axi_* scan_out*}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

source [file join $sdc_dir tap.sdc]

# In test mode the core reset bypasses u_rst_sync, whose output then serves no register, so
# the removal of rst_n at its clears is not checked.
set_false_path -hold -from [get_ports rst_n] -to [get_cells *u_rst_sync.stage*]
