set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $name"
  }
  return $found
}

proc snap {value step {direction nearest}} {
  set steps [expr {$value / $step}]
  switch $direction {
    up      {set steps [expr {ceil($steps - 1e-6)}]}
    down    {set steps [expr {floor($steps + 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {round($steps * $step * 1000) / 1000.0}]
}

# tiles
set tile_master_object [[ord::get_db] findMaster $tile_master]
set tile_width [expr {[$tile_master_object getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master_object getHeight] / double($dbu)}]
if {abs($tile_width - [lindex $tile_size 0]) > 1e-3 || abs($tile_height - [lindex $tile_size 1]) > 1e-3} {
  error "tile is $tile_width x $tile_height um, the plan has $tile_size: set tile_size from the tile's LEF"
}

set south_tile_y [expr {$port_strip}]
set north_tile_y [expr {$port_strip + $tile_height + $spine_height}]
set column_pitch [expr {$tile_width + $tile_channel}]

# Tiles 0 to 3 form the north row west to east, in MX so that their pin edge faces the spine,
# and tiles 4 to 7 the south row in R0, each under its north neighbour.
array set tile_x {}
foreach inst [insts_of_master $tile_master] {
  if {![regexp {^u_tile(\d+)$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no index"
  }
  set column [expr {$index % 4}]
  set x [expr {$west_margin + $column * $column_pitch}]
  if {$index < 4} {
    set y $north_tile_y
    set orientation MX
  } else {
    set y $south_tile_y
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set tile_x($index) $x
}

# SRAM slots under a tile. The pairs face each other across their channel, the first of each
# pair in MY (pins on its east edge) and the second in R0 (pins on its west edge). The backs of
# the two pairs abut.
set sram_object [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_object getWidth] / double($dbu)}]
set sram_height [expr {[$sram_object getHeight] / double($dbu)}]
set slot_x [list 0.0 \
  [expr {$sram_width + $pair_channel}] \
  [expr {2 * $sram_width + $pair_channel}] \
  [expr {3 * $sram_width + 2 * $pair_channel}]]
set slot_orientation {MY R0 MY R0}

# Macro k holds record bits [64k+63:64k], so the slots go to the macros in the order of the
# mean x of those bits' block and update pins on the tile.
proc record_pin_centre {bit_low bit_high} {
  global tile_master
  set master [[ord::get_db] findMaster $tile_master]
  set sum 0.0
  set count 0
  foreach prefix {blk_record upd_record} {
    for {set bit $bit_low} {$bit <= $bit_high} {incr bit} {
      set mterm [$master findMTerm "$prefix\[$bit\]"]
      if {$mterm eq "NULL"} {
        error "tile has no pin $prefix\[$bit\]"
      }
      set box [$mterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
set keyed {}
for {set macro 0} {$macro < 4} {incr macro} {
  lappend keyed [list $macro [record_pin_centre [expr {64 * $macro}] [expr {64 * $macro + 63}]]]
}
set slot_of_macro {}
set slot 0
foreach entry [lsort -real -index 1 $keyed] {
  dict set slot_of_macro [lindex $entry 0] $slot
  incr slot
}

# Rows of SRAMs: the north tiles' under their pins, the south tiles' over theirs, each a pin
# gap away from its tile. The y steps keep the SRAM pins on M4 tracks.
set m4_pitch 0.048
set north_sram_y [snap [expr {$north_tile_y - $pin_gap - $sram_height}] $m4_pitch down]
set south_sram_y [snap [expr {$south_tile_y + $tile_height + $pin_gap}] $m4_pitch up]

foreach inst [insts_of_master $sram_master] {
  if {![regexp {u_rec_(\d+)_(\d+)} [$inst getName] -> tile macro]} {
    error "SRAM instance [$inst getName] has no tile and macro index"
  }
  set slot [dict get $slot_of_macro $macro]
  set x [snap [expr {$tile_x($tile) + $pair_offset + [lindex $slot_x $slot]}] 0.001]
  set y [expr {$tile < 4 ? $north_sram_y : $south_sram_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $slot_orientation $slot] -exact
  $inst setPlacementStatus FIRM
}

puts [format "macros: tiles at y %.3f and %.3f, SRAM rows at y %.3f and %.3f, slots of macros 0-3: %s" \
  $south_tile_y $north_tile_y $south_sram_y $north_sram_y [dict values $slot_of_macro]]
