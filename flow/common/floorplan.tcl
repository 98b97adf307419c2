source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/pins.tcl

read_physical
read_timing slow
read_verilog $::env(NETLIST)
link_design $block
read_constraints
run_hook floorplan

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

proc master_area {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# cell area of the netlist, with the scan flops that replace its flops
set cell_area 0.0
set scan_area 0.0
set flop_count 0
array set scan_twin $scan_flops
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^([^_]+)(_.*)$} $master -> base suffix] && [info exists scan_twin($base)]} {
    set twin $scan_twin($base)$suffix
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}

# core from the utilization target, with room for taps and for repair buffers
lassign $core_margin margin_left margin_bottom margin_right margin_top
if {[info exists die_size]} {
  lassign $die_size die_width die_height
} else {
  set needed [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
  set rough_width [expr {sqrt($needed / $utilization)}]
  # a tap every tap distance along each row, and an end cap at both ends
  set tap_share [expr {[master_area $tap_master] / $row_height * (1.0 / $tap_distance + 2.0 / $rough_width)}]
  set core_area [expr {$needed / ($utilization - $tap_share)}]
  # The die is a whole number of 0.432 um steps (8 sites, 12 M3 and 9 M5 tracks), so that a
  # parent can place it on its own tracks, and of two rows, so that rails alternate alike.
  set die_step_x [expr {8 * $site_width}]
  set die_step_y [expr {2 * $row_height}]
  set die_width [snap_up [expr {sqrt($core_area * $aspect_ratio) + $margin_left + $margin_right}] $die_step_x]
  set core_height [expr {$core_area / ($die_width - $margin_left - $margin_right)}]
  set die_height [snap_up [expr {$core_height + $margin_bottom + $margin_top}] $die_step_y]
}
set core_box [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]

puts [format "floorplan: %d cells, %.1f um2, %d flops (+%.1f um2 as scan flops), die %.3f x %.3f um" \
  [llength [[ord::get_db_block] getInsts]] $cell_area $flop_count $scan_area $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
apply_layers

# Macros are placed ahead of the taps, so that the rows are cut around them.
set tap_options {}
if {[file exists $flow_dir/$block/macros.tcl]} {
  source $flow_dir/$block/macros.tcl
  lappend tap_options -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master {*}$tap_options

# block plan: power grid, pins and keep-outs
source $flow_dir/$block/floorplan.tcl

set report [report_dir floorplan]
set summary [open $report/floorplan.rpt w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" {*}$core_box]
puts $summary [format "netlist_area_um2 %.2f" $cell_area]
puts $summary [format "scan_area_um2 %.2f" $scan_area]
puts $summary [format "flops %d" $flop_count]
close $summary

save_stage floorplan
