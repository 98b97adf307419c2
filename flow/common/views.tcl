source $::env(FLOW_DIR)/common/open.tcl

# One corner a session: with several loaded, a fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_db $build_dir/final/$block.odb
read_timing $corner
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
run_hook views

# The final stage's parasitics: extraction alone leaves the timer on pin loads, which took
# the tile's clock tree and port wires out of its arcs, about 190 ps on clk to upd_pos
# against flat timing.
read_spef $build_dir/final/$block.spef
file mkdir $build_dir/views
write_timing_model -library_name ${block}_$corner -cell_name $block $build_dir/views/${block}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
}
