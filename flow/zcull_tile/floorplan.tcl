# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Power grid. The top feeds the tile through its M6 straps, which are the supply pins.
# Rails on M1 and M2 under every row, M5 straps across the rows, M6 straps over them.
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Pins on the north edge, which faces the record spine at the top, west to east in the
# order of the data: the block, its record, the update, the quad stream, then credits,
# scan and the clock and reset.
set pin_groups [list \
  [ports_matching blk_valid blk_pos* blk_cov* blk_prim* blk_z0* blk_dzdx* blk_dzdy* blk_cull_en] \
  [ports_matching blk_record*] \
  [ports_matching upd_valid upd_pos* upd_changed upd_class* upd_record*] \
  [ports_matching quad_valid quad_mask* quad_idx* quad_cov* quad_pos* quad_prim*] \
  [ports_matching blk_credit quad_credit] \
  [ports_matching scan_en scan_in* scan_out*] \
  [ports_matching clk rst]]
place_north_pins $pin_groups $pin_layers
