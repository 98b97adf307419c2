run,source,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile_synth_1,worktree (tile RTL in progress),synth,3,,,,,3826.1,22704
tile_grid_m5_2p7,worktree (tile RTL in progress; scratch SDC),place,-97.5,-192.5,-8.6,,,4517.5,24145
tile_grid_m5_1p35,worktree (tile RTL in progress; scratch SDC),place,30.0,0,-7.6,,,4419.4,25669
tile_grid_m5_0p9,worktree (tile RTL in progress; scratch SDC),place,26.4,0,-8.6,,,4425.8,25783
tile_grid_m5_1p08,worktree (tile RTL in progress; scratch SDC),place,35.8,0,-7.3,,,4423.8,25653
tile_place_2,worktree (tile RTL ae461a404829; flow SDC),place,33.4,0,3.1,,,4502.8,24356
tile_route_2,worktree (tile RTL ae461a404829; flow SDC),route,11.4,0,8.3,31,0,4611.7,25394
tile_final_2,worktree (tile RTL ae461a404829; flow SDC),final,16.5,0,8.2,,0,4611.7,25394
top_synth_1,worktree (first top RTL; tile view of tile_final_2),synth,-429,-905431,,,,54794.7,71662
tile_place_3,worktree (tile RTL abca09e29e49; flow SDC),place,26.1,0,3.1,,,4496.2,24368
tile_final_3,worktree (tile RTL abca09e29e49; flow SDC),final,7.6,0,8.4,47,0,4624.8,25593
top_synth_2,worktree (top RTL as of tile_final_3; its tile view),synth,-442,-1037163,,,,54673.5,69973
top_place_1,worktree (top RTL in progress; flow SDC without the scan_en bound),place,-145.3,-402121,-8.7,,,14848.9,95831
top_place_4,worktree (top RTL in progress; flow SDC with the scan_en bound),place,-28.2,-311.6,-8.3,,,14080.9,97235
top_cts_4,worktree (as top_place_4),cts,-214.9,-3990.3,6.1,,,14377.8,100606
top_route_4,worktree (as top_place_4),route (stopped at global route),,,,260498,,14377.8,100606
