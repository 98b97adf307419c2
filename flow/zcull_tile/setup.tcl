# size
set utilization   0.72
set aspect_ratio  1.0
set growth        0.04
set core_margin   {0.540 0.540 0.540 1.620}

# layers
set layer_limit       {M1 M6}
set signal_layers     {M2 M6}
set clock_layers      {M4 M6}
set pin_layers        {M3 M5}
set pin_edge          north
set top_supply_layer  M6
set clock_wire_layer  M5

# cells
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*}
set scan_flops    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable   scan_en
set scan_chains   {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set lockup_master DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R
set clock_port    clk

# placement and repair
set place_density 0.78
set setup_margin  0

# routing and fill
set route_adjustment 0.25
set fill_cells       {}
foreach vt {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# power
set supply_volts      0.70
set ir_limit_pct      0.4
set ir_input_activity 0.25
