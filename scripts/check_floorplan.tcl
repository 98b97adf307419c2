# CHECK_DEF names a layout other than the placed one

set block $::env(BLOCK)
source flow/$block/setup.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/place/$block.def"}]

# tolerance on utilization, in points of percent
set utilization_tolerance 2.0
# chains may differ from the longest by this share
set chain_tolerance 0.02

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $layout

set tech [ord::get_db_tech]
set db_block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# routing layers of the flow
lassign $layer_limit lowest highest
set inside 1
foreach layer [concat $signal_layers $clock_layers] {
  if {[layer_number $layer] < [layer_number $lowest] || [layer_number $layer] > [layer_number $highest]} {
    set inside 0
  }
}
if {$inside} {
  pass "signal layers [join $signal_layers -], clock layers [join $clock_layers -], within [join $layer_limit -]"
} else {
  fail "signal layers [join $signal_layers -] or clock layers [join $clock_layers -] leave [join $layer_limit -]"
}

# utilization: cells, taps and macros over the core
set used 0.0
set outside 0
set macros {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set measured [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {[info exists utilization]} {
  set target [expr {100.0 * $utilization}]
  if {abs($measured - $target) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, target %.1f +/- %.1f" $measured $target $utilization_tolerance]
  } else {
    pass [format "utilization %.1f%%, target %.1f +/- %.1f" $measured $target $utilization_tolerance]
  }
} else {
  puts [format "info utilization %.1f%% of the core, macros included; the die is set by its plan" $measured]
}

# keep-outs: every cell inside the core, none on a placement blockage
if {$outside} {
  fail "$outside cells lie outside the core"
} else {
  pass "every cell lies inside the core"
}
set blocked 0
foreach blockage [$db_block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$db_block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr blocked
    }
  }
}
if {$blocked} {
  fail "$blocked cells on placement blockages"
} else {
  pass "no cell on a placement blockage ([llength [$db_block getBlockages]] blockages)"
}

# Pins: signal pins on their edge and layers, supply pins on the top supply layer. A block
# with pin_sides names an edge for each port pattern, with its own layers for each direction.
proc pin_side {name} {
  global pin_sides pin_edge
  if {![info exists pin_sides]} {
    return $pin_edge
  }
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}
proc side_layers {side} {
  global pin_layers pin_layers_vertical pin_layers_horizontal
  if {[info exists pin_layers]} {
    return $pin_layers
  }
  return [expr {$side in {north south} ? $pin_layers_vertical : $pin_layers_horizontal}]
}
set misplaced {}
set signal_pins 0
foreach bterm [$db_block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set side [pin_side [$bterm getName]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top_supply_layer} {
          lappend misplaced "[$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      set on_edge [switch -- $side {
        north {expr {[$box yMax] == [$die yMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
        east  {expr {[$box xMax] == [$die xMax]}}
        west  {expr {[$box xMin] == [$die xMin]}}
        default {expr {0}}
      }]
      if {!$on_edge || $layer ni [side_layers $side]} {
        lappend misplaced "[$bterm getName] ([expr {$side eq "" ? "no side" : $side}]) on $layer at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
      }
    }
  }
  if {!$supply && ![llength [$bterm getBPins]]} {
    lappend misplaced "[$bterm getName] has no pin"
  }
}
set sides [expr {[info exists pin_sides] ? "the edges of their prefixes" : "the $pin_edge edge"}]
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off $sides or their layers, or supply pins off $top_supply_layer: [lrange $misplaced 0 4]"
} else {
  pass "$signal_pins signal pins on $sides and their layers, supply pins on $top_supply_layer"
}

# supply wires stay on the block's layers
set high_wires 0
foreach net [$db_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [layer_number $top_supply_layer]} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires supply wires above $top_supply_layer"
} else {
  pass "supply wires on $top_supply_layer and below"
}

# macro orientations, where the block names them
if {[info exists macro_orientations]} {
  foreach inst $macros {
    set allowed ""
    foreach {pattern orientations} $macro_orientations {
      if {[string match $pattern [$inst getName]]} {
        set allowed $orientations
        break
      }
    }
    if {$allowed eq "" || [$inst getOrient] ni $allowed} {
      fail "macro [$inst getName] in [$inst getOrient], allowed: $allowed"
    }
  }
  pass "[llength $macros] macros checked for orientation"
}

# Tiles in two rows with channels of at most 8 um, and each tile's SRAMs as facing pairs: an
# MY macro (pins east) and an R0 macro (pins west) across the pair's channel.
set max_channel 8.0
if {[info exists tile_master]} {
  set rows {}
  set srams {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    } elseif {$master eq $sram_master && [regexp {u_rec_(\d+)_} [$inst getName] -> tile]} {
      dict lappend srams $tile $inst
    }
  }
  set widest 0.0
  set bad {}
  dict for {y row} $rows {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set gap [expr {([[[lindex $ordered $index] getBBox] xMin] - [[[lindex $ordered [expr {$index - 1}]] getBBox] xMax]) / double($dbu)}]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0 || $gap > $max_channel} {
        lappend bad [format "%s-%s %.3f um" [[lindex $ordered [expr {$index - 1}]] getName] [[lindex $ordered $index] getName] $gap]
      }
    }
  }
  # the spine: between the two rows of tiles, the SRAMs left out of its area
  set row_edges [lsort -integer [dict keys $rows]]
  set spine_low [[lindex [dict get $rows [lindex $row_edges 0]] 0] getBBox]
  set spine_low [$spine_low yMax]
  set spine_high [lindex $row_edges end]
  set spine_area [expr {double([$core dx]) * ($spine_high - $spine_low)}]
  set spine_cells 0.0
  foreach inst [$db_block getInsts] {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre < $spine_low || $centre > $spine_high} {
      continue
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} {
      set spine_area [expr {$spine_area - $area}]
    } else {
      set spine_cells [expr {$spine_cells + $area}]
    }
  }
  puts [format "info spine %.1f um high: cells and taps %.0f um2 of %.0f um2 beside the SRAMs, %.1f%%" \
    [expr {($spine_high - $spine_low) / double($dbu)}] [expr {$spine_cells / $dbu / $dbu}] \
    [expr {$spine_area / $dbu / $dbu}] [expr {100.0 * $spine_cells / $spine_area}]]

  if {[dict size $rows] != 2 || [llength $bad]} {
    fail "tiles in [dict size $rows] rows, channels over $max_channel um or overlapping: $bad"
  } else {
    pass [format "tiles in 2 rows, channels up to %.3f um (limit %.1f)" $widest $max_channel]
  }

  set bad {}
  dict for {tile group} $srams {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $group]
    set orientations [lmap inst $ordered {$inst getOrient}]
    if {$orientations ne {MY R0 MY R0}} {
      lappend bad "tile $tile: $orientations"
      continue
    }
    foreach {first second} $ordered {
      if {[[$second getBBox] xMin] <= [[$first getBBox] xMax]} {
        lappend bad "tile $tile: [$first getName] and [$second getName] share no channel"
      }
    }
  }
  if {[dict size $srams] != 8 || [llength $bad]} {
    fail "SRAMs of [dict size $srams] tiles, not as MY-R0 pairs across a channel: [lrange $bad 0 3]"
  } else {
    pass "SRAMs of 8 tiles as MY-R0 pairs facing across their channels"
  }
}

# scan chains: follow each from its scan input through scan inputs and outputs
# repair can put buffers and inverters between a flop and the next scan input
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL"}]
}

proc next_flop {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          return $iterm
        }
        continue
      }
      # a lockup latch, of any size or threshold
      if {[$inst findITerm SI] eq "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        lappend nets [[$inst findITerm Q] getNet]
        continue
      }
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}
# Top chains: from scan_in through the top's flops and lockup latches into a tile's scan_in,
# then the tile's own chain (its length from the tile's placed layout), the top's flops after
# it, and through repeaters and the gate with the scan enable to the chain's scan_out.
proc from_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc is_scan_gate {inst} {
  global scan_enable
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 2} {
    return 0
  }
  foreach net $inputs {
    if {[from_port $net $scan_enable]} {
      return 1
    }
  }
  return 0
}

proc reaches_port {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([is_repeater [$iterm getInst]] || [is_scan_gate [$iterm getInst]])} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return 0
}
if {[info exists scan_chain_count]} {
  set tile_lengths {}
  if {[catch {open $tile_chain_report} file]} {
    fail "no tile chain lengths: $file"
  } else {
    regexp {chains\s+(\d+)\s+(\d+)} [read $file] -> first second
    close $file
    set tile_lengths [list $first $second]
  }
  set lengths {}
  set chained 0
  set broken {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set into ""
    while {$net ne "NULL"} {
      set next [next_flop $net]
      if {$next eq ""} {
        break
      }
      if {[string match *dbITerm* $next]} {
        set into $next
        break
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    incr chained $length
    if {$into eq "" || ![regexp {scan_in\[(\d)\]} [[$into getMTerm] getName] -> part] || ![llength $tile_lengths]} {
      lappend broken "chain $chain ends after $length flops"
      lappend lengths $length
      continue
    }
    set net [[[$into getInst] findITerm "scan_out\[$part\]"] getNet]
    set tail 0
    while {$net ne "NULL"} {
      set next [next_flop $net]
      if {$next eq "" || [string match *dbITerm* $next]} {
        break
      }
      incr tail
      set net [[$next findITerm QN] getNet]
    }
    incr chained $tail
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      lappend broken "chain $chain: [[$into getInst] getName] scan_out\[$part\] and $tail flops after it do not reach scan_out\[$chain\]"
    }
    lappend lengths [expr {$length + $tail + [lindex $tile_lengths $part]}]
  }
  set flops 0
  foreach inst [$db_block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr flops
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {[llength $broken]} {
    fail "[llength $broken] broken chains: [lrange $broken 0 3]"
  } elseif {$chained != $flops} {
    fail "chains hold $chained of the top's $flops scan flops"
  } elseif {$longest == 0 || ($longest - $shortest) > $chain_tolerance * $longest} {
    fail "chain lengths $lengths differ by more than [expr {100 * $chain_tolerance}]% of the longest"
  } else {
    pass "$scan_chain_count chains of $shortest to $longest flops, tiles included, hold all $flops of the top's scan flops"
  }
} elseif {[info exists scan_chains]} {
  set lengths {}
  set chained 0
  foreach chain $scan_chains {
    lassign $chain in_port out_port
    set net [[$db_block findBTerm $in_port] getNet]
    set length 0
    while {$net ne "NULL" && [set flop [next_flop $net]] ne ""} {
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
  }
  set flops 0
  foreach inst [$db_block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr flops
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$chained != $flops} {
    fail "chains hold $chained of $flops scan flops"
  } elseif {$longest == 0 || ($longest - $shortest) > $chain_tolerance * $longest} {
    fail "chain lengths $lengths differ by more than [expr {100 * $chain_tolerance}]% of the longest"
  } else {
    pass "chains of [join $lengths {, }] flops hold all $flops scan flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed on $layout"
  exit 1
}
puts "check_floorplan: passed on $layout"
