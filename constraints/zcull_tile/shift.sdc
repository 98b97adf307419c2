set sdc_dir [file dirname [info script]]

create_clock -name clk -period 5000 [get_ports clk]

# scan shift at 200 MHz
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set from_top [get_ports {rst blk_valid blk_pos* blk_cov* blk_prim* blk_z0* blk_dzdx* blk_dzdy* blk_record* blk_cull_en quad_credit scan_en}]
set to_top [get_ports {blk_credit upd_* quad_valid quad_mask* quad_idx* quad_cov* quad_pos* quad_prim*}]

# record, block and quad streams
# the top's side keeps 2 ns of the 5 ns shift cycle, as at the die's own ports
set_input_delay {*}$outside -max 2000 $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max 2000 $to_top
set_output_delay {*}$outside -min 0 $to_top

# scan chain ends
# The chain enters from the top's lockup latch, which opens at 2.5 ns, and leaves through the
# tile's own, which opens at the same time. scan_out must reach the pin by 2.7 ns, so the top
# keeps 300 ps to its scan_out port, which the tester reads 2 ns before the edge.
set_input_delay {*}$outside -max 2700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
