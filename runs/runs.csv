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
top_place_5,6120688 (save read chain; rst_n from the source edge),place,-22.3,-105.8,-9.0,,,14538.8,99227
top_cts_5,6120688 (as top_place_5),cts,-2.6,-3.8,6.3,,,14550.1,101071
top_route_5,6120688 (as top_place_5),route (stopped at global route),,,,202203,,14550.1,101071
top_place_6,worktree (spine 91.8 um; M5 2.16 and M6 5.4 um straps in the top),place,-15.5,-28.7,-8.4,,,14551.2,100579
top_cts_6,worktree (as top_place_6),cts,1.0,0,6.1,,,14761.8,102484
top_route_6,worktree (as top_place_6),route (stopped at global route),,,,49008,,14761.8,102484
top_trial_pins_m7,worktree (top_route_6 with north and south pins on M7 alone; taken back),route (stopped at global route),-0.7,-2.4,6.0,52256,,14821.1,102976
top_trial_strips,worktree (top_route_6 with soft blockages over the port strips and routability-driven placement; taken back),route (stopped at global route),-64.1,-4835.6,-90.5,52800,,15176.1,104973
top_trial_channels_soft,worktree (top_route_6 with soft blockages over the channels between tiles; replaced),route (stopped at global route),-0.5,-0.5,6.1,41349,,14756.2,102543
top_place_8,worktree (top_route_6 with the channels' rows and end cells removed),place,-22.9,-64.7,-7.8,,,15199.6,105160
top_cts_8,worktree (as top_place_8),cts,0.2,0,6.0,,,15385.4,106568
top_route_8,worktree (as top_place_8),route,-217.4,-19627.1,-61.7,15383,0,15818.4,109871
top_route_9a,worktree (tile views per corner; rst_n at mean arrival in the flow SDC; repair_design on global routes),route (stopped at the incremental global route after repair),-221.0,-3838.3,4.3,33891,,15230.2,105074
top_route_9,worktree (as top_route_9a without repair_design on global routes; rst_n kept off u_done_sync in the test modes),route,-85.9,-4885.8,4.8,20958,0,16011.5,111623
top_eco_1,worktree (top_route_9; ECO with repair_design and repair_timing on extracted routes),eco,-276.7,-21451.5,4.8,,0,16095.3,113037
top_eco_2,worktree (top_route_9; ECO with repair_timing alone on extracted routes),eco,-161.2,-1237.2,3.6,,0,16038.9,111969
top_eco_trial_routed,worktree (top_route_9; the router's own routed-timing repair in place of the ECO recipe; taken back),eco,-123.2,-2671.0,6.7,,6,16034.0,111931
top_trial_strip_fence,worktree (top_route_9 with both port strips fenced off during global placement; taken back),route,-167.8,-37987.0,4.9,,376,15965.3,112955
top_route_11,worktree (tree with 40 ps of useful skew; the flow leaves rst_n's bypass paths untimed),route (stopped at global route with overflow short of tracks),5.2,0,6.0,18922,,15339.2,106392
top_route_11b,worktree (as top_route_11 with each chain ending on a top flop; scan_out bounded by the shift budget; global route may leave overflow),route,-84.6,-1205.4,1.1,,0,15822.4,109179
top_eco_3a,worktree (top_route_11b; one ECO round on extracted routes: -43.6 ps before it),eco,-9.6,-43.0,5.9,,0,15949.7,110825
top_eco_3b,worktree (top_route_11b; a second ECO round sizing all cells again: 1232 cells and 2836 nets; taken back),eco,-63.3,-283.0,5.9,,0,16014.7,111787
top_eco_4,worktree (top_route_11b; second ECO round with the cells of failing paths alone; hold padded to its margin again: 1232 cells; taken back),eco,-36.2,-102.4,5.9,,0,16014.7,111787
top_eco_5,worktree (top_route_11b; second ECO round with the cells of failing paths alone and hold mended only where it fails: 809 cells; taken back),eco,-19.7,-81.3,6.0,,0,16002.4,111505
top_eco_6,worktree (port slots under pointers; tile views from the final parasitics; one ECO round: -76.3 ps before it),eco,-24.3,-2460.8,6.9,,0,15746.6,107678
top_eco_7,worktree (top_eco_6 with hold buffers taken off late paths before the repair: 656),eco,-34.1,-142.2,6.9,,0,15722.1,107395
top_eco_8,worktree (as top_eco_7 with a second round),eco,-0.1,-0.1,6.9,,0,15726.0,107439
top_eco_trial_margin,worktree (top_eco_8 with the ECO aiming 15 ps past zero; taken back),final,-55.5,-110.0,6.9,,,15726.5,107453
top_eco_trial_slew,worktree (top_eco_8 with drivers of nets over the slew limit swapped to the strongest buffer; taken back),final,-100.0,-456.9,6.9,,,15728.9,107455
top_final_8,171a68b (top_eco_8 with fill; GDS merged with the tiles),final,-0.3,-0.5,6.9,,0,15726.0,107439
top_route_12,0a67f4a (port slots with a copy of the read pointer and the free flags for each quarter of the bits),route,-33.3,-33.4,7.1,21749,0,16097.9,110467
top_eco_9,0a67f4a (as top_route_12; two ECO rounds: -3.7 ps before them),eco,0.6,0,8.1,,0,16123.8,110835
top_final_9,0a67f4a (top_eco_9 with fill; GDS merged with the tiles),final,0.3,0,8.1,,0,16123.8,110835
top_route_13,worktree (as 0a67f4a; every port's net and input buffer held from placement on),route,-61.0,-255.8,5.9,,,16352.7,111545
top_eco_10,worktree (as top_route_13),eco,1.4,0,6.2,,,16399.5,112212
top_final_10,worktree (top_eco_10 with fill; sign-off's short run: setup -13.6 ps and three slew pins up to 392.1 ps; port buffers and equivalence pass),final,1.4,0,6.2,,,16399.5,112212
top_eco_11,worktree (as top_route_13; constraints read again on the extracted routes),eco,0.7,0,7.0,,,16397.4,112166
top_final_11,worktree (top_eco_11 with fill; sign-off's short run: setup -9.0 ps and three slew pins up to 370.8 ps),final,0.7,0,7.0,,,16397.4,112166
top_route_14,801466e (OpenROAD extraction after routing; the tile's views from it; synthesis again),route,-72.6,-7160.6,2.0,,,16688.8,116786
top_eco_12,801466e (as top_route_14; -89.4 ps before the first round; one driver of a slow net made stronger),eco,0.2,0,7.9,,,16700.7,117000
top_final_12,801466e (top_eco_12 with fill; sign-off's short run top_el_12: setup +0.46 ps and hold +7.9 ps in every mode and corner; electrical passes),final,0.2,0,7.9,,,16700.7,117000
top_eco_13,e6a19f9 (as top_route_14; 54 leaf nets of early port registers behind buffers of their own; port registers furthest 44.3 to 24.1 ps from the mean),eco,-0.2,-0.2,7.1,,,16720.4,117274
top_final_13,e6a19f9 (top_eco_13 with fill; sign-off's short run top_el_13: setup +0.99 ps and hold +7.2 ps in every mode and corner; electrical passes),final,-0.2,-0.2,7.1,,,16720.4,117274
