# size: the first placement fixes the die, from about 340 x 240 um
set die_size      {340.0 240.0}
set core_margin   {5.4 5.4 5.4 5.4}
set utilization   0.72

# layers: signals up to M7, M8 and M9 for the supply mesh
set layer_limit       {M1 M7}
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set pin_layers        {M4 M5 M6 M7}
set top_supply_layer  M9
set clock_wire_layer  M5

# cells
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*}
set scan_flops    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable   scan_en
set lockup_master DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R
set clock_port    clk

# macros: north tiles mirrored about x so that their pin edge faces the spine
set macro_orientations {u_tile[0-3] MX u_tile[4-7] R0 *u_rec_* {R0 MY}}

# placement and repair
set place_density 0.75
set setup_margin  0

# power
set supply_volts      0.70
set ir_limit_pct      2.0
set ir_input_activity 0.25
