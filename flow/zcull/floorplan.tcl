# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The fixed buffers whose pins every mode's constraints name, the reset bypass cell and the
# divider's clock gate stay as synthesis left them: repair would take a buffer out or size a gate.
foreach pattern {*u_test_mode_buf.u_buf *u_bist_active_buf.u_buf *u_reset_bypass.u_cell *u_axi_clock_gate.u_icg} {
  set found 0
  foreach inst [$db_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr found
    }
  }
  if {!$found} {
    error "no instance matches $pattern"
  }
}

# Synthesis ties the write masks of all 32 SRAMs to one cell. Each SRAM gets a tie cell of its
# own, which the placer puts beside its pins.
set tie_master [[ord::get_db] findMaster $tie_high_master]
foreach inst [insts_of_master $sram_master] {
  set tie [odb::dbInst_create $db_block $tie_master "[$inst getName]_mask_tie"]
  set net [odb::dbNet_create $db_block "[$inst getName]_mask"]
  [$tie findITerm H] connect $net
  foreach iterm [$inst getITerms] {
    if {[string match {wmask_in*} [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
# the shared tie cell goes once it drives nothing
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] eq $tie_high_master} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}
global_connect

# Power grid. The standard-cell rows have M1 and M2 rails, M5 straps across them at twice the
# tile's pitch and M6 straps every 5.4 um over those: at the tile's own pitches they took the
# spine's horizontal tracks that its routes need (run top_route_6). M7 straps cross the tiles, whose supply pins are M6
# straps, and the spine alike. M8 and M9 form a dense mesh under the bumps and carry nothing
# else: straps of 0.48 um need only 0.12 um of spacing, where straps of 1 um or more would need
# 1 um, so each net fills 40% of each layer. The pitches were set by the drop on the placed top.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.12 -pitch 1.2 -offset 0.3
add_pdn_stripe -grid top -layer M9 -width 0.48 -spacing 0.12 -pitch 1.2 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants 45 nm between V6 cuts and the gds check more room between V8 cuts than the
# default arrays leave
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the M7 straps land on their M6 supply pins. The halo keeps the spine's M5 straps clear
# of the tiles' M5 pins.
define_pdn_grid -name tiles -macro -cells $tile_master -halo 0.3
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their supply pins are M4 stripes, which M5 straps cross
define_pdn_grid -name srams -macro -cells $sram_master -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# The sign-off's feed points: on each bump's own net, on the M9 straps under its pad.
source $flow_dir/common/bumps.tcl
file mkdir $build_dir/floorplan
set sources [open $build_dir/floorplan/power_sources.toml w]
puts $sources "# \[power\] sources of $block, written by flow/$block/floorplan.tcl from the floorplan:"
puts $sources "# bumps on a $bump_pitch um pitch, VDD and VSS alternating, each fed at points on the"
puts $sources "# $top_supply_layer straps of its net under its $bump_pad um pad"
foreach net {VDD VSS} {
  set entries {}
  foreach point [bump_points $top_supply_layer $bump_pitch $bump_pad] {
    lassign $point point_net x y
    if {$point_net eq $net} {
      lappend entries "\[\"$top_supply_layer\", $x, $y\]"
    }
  }
  puts $sources "sources.$net = \[[join $entries {, }]\]"
}
close $sources

# Pins. Each tile's rasterizer and quad-stream ports stand over its own column, north and
# south, so that they cross the tile straight on M7. Tile i and tile i+4 share column i mod 4.
# Within a tile the buses follow the order of the tile's own pins that they feed or come from.
proc mean_tile_pin_x {base} {
  global tile_master
  set master [[ord::get_db] findMaster $tile_master]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[regsub {\[\d+\]$} [$mterm getName] {}] eq $base} {
      set box [$mterm getBBox]
      set sum [expr {$sum + [$box xMin]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc tile_ports {prefix tile_prefix tile} {
  set keyed {}
  foreach name [signal_port_names] {
    if {[string match "${prefix}*" $name]} {
      set base [regsub {\[\d+\]$} $name {}]
      if {[lsearch -index 0 $keyed $base] < 0} {
        set inner [string replace $base 0 [expr {[string length $prefix] - 1}] $tile_prefix]
        lappend keyed [list $base [mean_tile_pin_x $inner]]
      }
    }
  }
  set names {}
  foreach entry [lsort -real -index 1 $keyed] {
    set base [lindex $entry 0]
    set bits [ports_matching "$base\\\[*\\\]"]
    set width [expr {[llength $bits] / 8}]
    if {$width * 8 != [llength $bits]} {
      error "$base has [llength $bits] bits, not a multiple of the 8 tiles"
    }
    for {set bit [expr {$tile * $width}]} {$bit < ($tile + 1) * $width} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  }
  return $names
}

foreach {edge prefix tile_prefix} {north rast_ blk_ south sc_ quad_} {
  for {set column 0} {$column < 4} {incr column} {
    set from [expr {$tile_x($column) + 0.5}]
    set to [expr {$tile_x($column) + $tile_width - 0.5}]
    set names [concat [tile_ports $prefix $tile_prefix $column] [tile_ports $prefix $tile_prefix [expr {$column + 4}]]]
    place_edge_pins $edge $names $pin_layers_vertical $from $to
  }
}

# East: tile memory over the spine and beyond it, the AXI slave and the divider phase above.
set spine_low [expr {$south_tile_y + $tile_height}]
set spine_high $north_tile_y
place_edge_pins east [ports_matching tm_req_* tm_rsp_*] $pin_layers_horizontal \
  [expr {$spine_low - 40.0}] [expr {$spine_high + 20.0}]
place_edge_pins east [ports_matching axi_clk_en s_axi_*] $pin_layers_horizontal \
  [expr {$spine_high + 22.0}] [expr {$spine_high + 70.0}]

# West: scan, the TAP, clock and reset over the middle of the spine.
place_edge_pins west [ports_matching scan_in* scan_en tck tms tdi trst_n tdo clk rst_n scan_out*] \
  $pin_layers_horizontal [expr {$spine_low + 10.0}] [expr {$spine_high - 10.0}]

# Channels between the tiles, and the west margin beside them, hold no cells: the placer
# filled their rows with the record paths' logic, whose nets then overflowed the channels' few
# vertical tracks (run top_route_6), and soft blockages still left 770 nets there. Their row
# pieces and the end and tap cells on them are taken out, so the routes pass over the tiles.
set channel_boxes {}
foreach row_y [list $south_tile_y $north_tile_y] {
  set low [expr {round($row_y * $dbu)}]
  set high [expr {round(($row_y + $tile_height) * $dbu)}]
  set left [$core xMin]
  for {set column 0} {$column < 4} {incr column} {
    set right [expr {round($tile_x($column) * $dbu)}]
    if {$right > $left} {
      lappend channel_boxes [list $left $low $right $high]
    }
    set left [expr {round(($tile_x($column) + $tile_width) * $dbu)}]
  }
}
proc inside_channel {box_object} {
  global channel_boxes
  foreach box $channel_boxes {
    lassign $box x1 y1 x2 y2
    if {[$box_object xMin] >= $x1 && [$box_object xMax] <= $x2 &&
        [$box_object yMin] >= $y1 && [$box_object yMax] <= $y2} {
      return 1
    }
  }
  return 0
}
set removed_cells 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [inside_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$db_block getRows] {
  if {[inside_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "floorplan: $removed_rows row pieces and $removed_cells end and tap cells taken out of the channels"

if {[llength [unplaced_ports]]} {
  error "ports left without a pin: [lrange [unplaced_ports] 0 9]"
}
