source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set from_top [get_ports {rst blk_valid blk_pos* blk_cov* blk_prim* blk_z0* blk_dzdx* blk_dzdy* blk_record* blk_cull_en quad_credit scan_en}]
set to_top [get_ports {blk_credit upd_* quad_valid quad_mask* quad_idx* quad_cov* quad_pos* quad_prim*}]

# record, block and quad streams
# Each of these ports has a register on both sides. The top is given 300 ps of the 690 for its
# clock-to-output, its wire and buffer to the pin and its port-register skew (about 170 ps at
# the slow corner), and the tile keeps 690 - 300 - 20 = 370 ps. A minimum of 0 takes no credit
# for the top's clock-to-output, so hold inside the tile holds against any driver.
set_input_delay {*}$outside -max 300 $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max 300 $to_top
set_output_delay {*}$outside -min 0 $to_top

# scan chain ends
# The top's lockup latch ahead of each tile chain opens on the falling edge, so scan_in
# arrives up to about 100 ps after the half cycle.
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# scan_out is read only by the tester, in shift mode, and scan_en gates it off at speed. It
# takes no time outside here, which leaves the lockup latch that drives it from the falling
# edge the rest of the cycle.
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
