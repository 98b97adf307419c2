source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# rasterizer streams, north
set_input_delay {*}$outside -max 275 [get_ports -filter "direction == input" rast_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" rast_*]
set_output_delay {*}$outside -max 275 [get_ports -filter "direction == output" rast_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rast_*]

# shader-core streams, south
set_input_delay {*}$outside -max 345 [get_ports -filter "direction == input" sc_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" sc_*]
set_output_delay {*}$outside -max 345 [get_ports -filter "direction == output" sc_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" sc_*]

# tile memory, east
set_input_delay {*}$outside -max 310 [get_ports -filter "direction == input" tm_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" tm_*]
set_output_delay {*}$outside -max 310 [get_ports -filter "direction == output" tm_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" tm_*]

# AXI4-Lite slave, east, on axi_clk
set_input_delay {*}$axi_outside -max 550 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max 550 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# divider phase, core reset and scan
set_input_delay {*}$outside -max 275 [get_ports {axi_clk_en rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {axi_clk_en rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 275 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
