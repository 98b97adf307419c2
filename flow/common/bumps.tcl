# Bumps on a square pitch, centred on the die, VDD and VSS alternating in both directions. The
# chip's array runs on past the die, so the outer pads may stand partly over its edge.
# Returns {net x y} for each bump, in um.
proc bump_sites {pitch} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(floor($width / $pitch)) + 1}]
  set rows [expr {int(floor($height / $pitch)) + 1}]
  set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
  set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $sites
}

# centres of a net's straps on a vertical layer, as {x y_low y_high} in um
proc net_straps {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}

# Feed points of each bump: a grid of three by three over its pad, each moved to the nearest
# strap of the bump's net. Returns {net x y} in um.
proc bump_points {layer_name pitch pad} {
  set points {}
  foreach net {VDD VSS} {
    set straps($net) [net_straps $net $layer_name]
  }
  set offsets [list [expr {-$pad / 3.0}] 0.0 [expr {$pad / 3.0}]]
  foreach site [bump_sites $pitch] {
    lassign $site net x y
    set chosen {}
    foreach dx $offsets {
      set best ""
      foreach strap $straps($net) {
        set distance [expr {abs([lindex $strap 0] - ($x + $dx))}]
        if {abs([lindex $strap 0] - $x) <= $pad / 2.0 && ($best eq "" || $distance < $best_distance)} {
          set best $strap
          set best_distance $distance
        }
      }
      if {$best ne "" && $best ni $chosen} {
        lappend chosen $best
      }
    }
    if {![llength $chosen]} {
      error "no $layer_name strap of $net under the bump at ($x, $y)"
    }
    foreach strap $chosen {
      lassign $strap strap_x low high
      foreach dy $offsets {
        set point_y [expr {$y + $dy}]
        if {$point_y >= $low && $point_y <= $high} {
          lappend points [list $net [format %.3f $strap_x] [format %.3f $point_y]]
        }
      }
    }
  }
  return $points
}
