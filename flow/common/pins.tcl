proc signal_port_names {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# ports whose names match the patterns, pattern by pattern, each bus in bit order
proc ports_matching {args} {
  set all [signal_port_names]
  set result {}
  foreach pattern $args {
    set found {}
    foreach name $all {
      if {[string match $pattern $name] && $name ni $result} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend result {*}[lsort -dictionary $found]
  }
  return $result
}

# Ranges along an axis (x or y) that supply wires on a layer take up, widened by the layer's
# spacing.
proc supply_spans {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "x"} {
          lappend spans [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  return $spans
}

# x ranges on a layer that supply wires of the block take up
proc supply_columns {layer_name} {
  return [supply_spans $layer_name x]
}

proc in_columns {x columns} {
  foreach column $columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
      return 1
    }
  }
  return 0
}

# Pins go on the north edge of the die, groups west to east with a gap of a few slots
# between them. Layers alternate pin by pin, and each pin takes the free track of its
# layer nearest to its slot, clear of supply straps on that layer.
proc place_north_pins {groups layers {gap_slots 6} {corner 2.0} {pin_length 0.2}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]

  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + $gap_slots * ([llength $groups] - 1)}]
  set start [expr {[$die xMin] + round($corner * $dbu)}]
  set span [expr {[$die xMax] - [$die xMin] - 2 * round($corner * $dbu)}]
  set pitch [expr {double($span) / $slots}]

  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] ne "VERTICAL"} {
      error "pin layer $layer_name is not vertical"
    }
    set tracks($layer_name) [[$block findTrackGrid $layer] getGridX]
    set blocked($layer_name) [supply_columns $layer_name]
    set last($layer_name) -1
    set min_step($layer_name) [expr {2 * [$layer getPitchX]}]
  }

  set slot 0
  set placed 0
  foreach group $groups {
    foreach name $group {
      set layer_name [lindex $layers [expr {$placed % [llength $layers]}]]
      set target [expr {$start + ($slot + 0.5) * $pitch}]
      set best ""
      foreach x $tracks($layer_name) {
        if {$x < $start || $x > $start + $span} {
          continue
        }
        if {$x - $last($layer_name) < $min_step($layer_name) || [in_columns $x $blocked($layer_name)]} {
          continue
        }
        if {$best eq "" || abs($x - $target) < abs($best - $target)} {
          set best $x
        }
        if {$x > $target} {
          break
        }
      }
      if {$best eq ""} {
        error "no track left on $layer_name for pin $name"
      }
      set last($layer_name) $best
      set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
      set x [expr {$best / double($dbu)}]
      set y [expr {([$die yMax] / double($dbu)) - $pin_length / 2.0}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
        -pin_size [list $width $pin_length] -force_to_die_boundary
      incr slot
      incr placed
    }
    incr slot $gap_slots
  }

  set unplaced {}
  foreach name [signal_port_names] {
    set bterm [$block findBTerm $name]
    if {![llength [$bterm getBPins]]} {
      lappend unplaced $name
    }
  }
  if {[llength $unplaced]} {
    error "ports left without a pin: [lrange $unplaced 0 9]"
  }
}

# Pins of the named ports, in order, spread evenly along one edge of the die between two
# coordinates in um. The free tracks of the layers, clear of supply wires and two pitches
# apart on each layer, are merged by position, and the pins take evenly spaced ones of them.
proc place_edge_pins {edge names layers from to {pin_length 0.2}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set across [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]

  set candidates {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] ne $across} {
      error "pin layer $layer_name does not cross the $edge edge"
    }
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set blocked [supply_spans $layer_name $axis]
    set min_step [expr {2 * [$layer getPitch]}]
    set last ""
    foreach position $tracks {
      if {$position < $low || $position > $high || [in_columns $position $blocked]} {
        continue
      }
      if {$last ne "" && $position - $last < $min_step} {
        continue
      }
      lappend candidates [list $position $layer_name]
      set last $position
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  if {[llength $candidates] < [llength $names]} {
    error "[llength $names] pins from [lindex $names 0] on, [llength $candidates] tracks free on the $edge edge"
  }

  set count [llength $names]
  set index 0
  foreach name $names {
    lassign [lindex $candidates [expr {int(($index + 0.5) * [llength $candidates] / $count)}]] position layer_name
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set along [expr {$position / double($dbu)}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($dbu) - $pin_length / 2.0}]]}
      south {set location [list $along [expr {[$die yMin] / double($dbu) + $pin_length / 2.0}]]}
      east  {set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2.0}] $along]}
      west  {set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2.0}] $along]}
    }
    set size [expr {$axis eq "x" ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ports with no pin yet
proc unplaced_ports {} {
  set unplaced {}
  foreach name [signal_port_names] {
    if {![llength [[[ord::get_db_block] findBTerm $name] getBPins]]} {
      lappend unplaced $name
    }
  }
  return $unplaced
}
