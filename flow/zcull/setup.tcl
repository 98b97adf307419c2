# Die from the plan: four tile columns with their channels, a west margin for the TAP and
# clock entry and an east column for the AXI slave, registers, save/restore and BIST. In y, a
# port strip (20 rows inside the core margin), the south tiles, the spine, the north tiles and
# the other port strip. Every x step is a multiple of 0.432 um (8 sites, 12 M3 and 9 M5
# tracks), so that the tiles sit on their own tracks, and every y step a multiple of two rows.
set tile_size      {80.784 81.54}
set tile_channel   7.776
set west_margin    5.184
set east_column    16.416
set port_strip     5.94
set spine_height   91.8
set core_margin    {0.54 0.54 0.54 0.54}
set die_size [list \
  [expr {$west_margin + 4 * [lindex $tile_size 0] + 3 * $tile_channel + $east_column}] \
  [expr {2 * $port_strip + 2 * [lindex $tile_size 1] + $spine_height}]]

# Spine. Each tile's four SRAMs stand as two facing pairs under its record pins, the pair's
# pins on a shared channel. A band of rows between the tile edge and the SRAM row gives the
# tile's M3 and M5 pins room to leave.
set sram_master    fakeregfile_64x64
set tile_master    zcull_tile
set pin_gap        2.16
set pair_channel   17.28
set pair_offset    11.232
set macro_row_halo 0.54

# layers: signals up to M7, M8 and M9 for the supply mesh
set layer_limit       {M1 M7}
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set top_supply_layer  M9
set clock_wire_layer  M5

# pins by edge, with the layers that cross the edge
set pin_sides {
  north {rast_*}
  south {sc_*}
  east  {tm_* s_axi_* axi_clk_en}
  west  {tck tms tdi tdo trst_n scan_* clk rst_n}
}
set pin_layers_vertical   {M5 M7}
set pin_layers_horizontal {M4 M6}

# cells
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*}
set scan_flops    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable   scan_en
set lockup_master DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R
set tie_high_master  TIEHIx1_ASAP7_75t_R
set clock_port    clk

# Scan: chains 2i and 2i+1 pass through tile i, its scan_in[k] and scan_out[k]. The tile's two
# chains are read from its placed layout, so that the top segments even out the totals.
set scan_chain_count 16
set tile_chain_report build/zcull_tile/place/reports/chains.rpt

# macros: north tiles mirrored about x so that their pin edge faces the spine
set macro_orientations {u_tile[0-3] MX u_tile[4-7] R0 *u_rec_* {R0 MY}}

# placement and repair: every pin is fixed in the floorplan, so placement stays timing-driven
set place_density 0.70
set place_skip_io 0
set setup_margin  0

# routing and fill
set route_adjustment 0.25
# The north-west corner of the port strip overflowed by a few edges short of free tracks after
# the tree with useful skew (run top_route_11), where top_route_9 with more overflow routed clean.
set route_allow_congestion 1
set fill_cells       {}
foreach vt {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# Power. The bumps stand on a 50 um pitch, VDD and VSS alternating, and the sign-off feeds each
# net at points over its bumps' pads on the M9 straps below.
set supply_volts      0.70
set ir_limit_pct      2.0
set ir_input_activity 0.25
set bump_pitch        50.0
set bump_pad          25.0
# Each SRAM counts 2 mW. A tile counts the power of its own placed run at the same activity.
set macro_power       {fakeregfile_64x64 0.002 zcull_tile 0.074}
# The platform gives M8 and M9 no resistance, which the drop analysis needs (the extraction
# rules' values, in kohm per um of a minimum-width wire).
set supply_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# Ports: every signal port keeps the buffer at its pin through all later repair. Without this,
# repair put logic on rast_z0[31] and left axi_clk_en with none (sign-off run top_signoff_3).
set hold_port_buffers  1
set port_buffer_master BUFx3_ASAP7_75t_SL
