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
set target [expr {100.0 * $utilization}]
if {abs($measured - $target) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, target %.1f +/- %.1f" $measured $target $utilization_tolerance]
} else {
  pass [format "utilization %.1f%%, target %.1f +/- %.1f" $measured $target $utilization_tolerance]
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

# pins: signal pins on their edge and layers, supply pins on the top supply layer
set edge_coordinate [dict create north [$die yMax] south [$die yMin] east [$die xMax] west [$die xMin]]
set misplaced {}
set signal_pins 0
foreach bterm [$db_block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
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
      set on_edge [switch $pin_edge {
        north {expr {[$box yMax] == [$die yMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
        east  {expr {[$box xMax] == [$die xMax]}}
        west  {expr {[$box xMin] == [$die xMin]}}
      }]
      if {!$on_edge || $layer ni $pin_layers} {
        lappend misplaced "[$bterm getName] on $layer at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
      }
    }
  }
  if {!$supply && ![llength [$bterm getBPins]]} {
    lappend misplaced "[$bterm getName] has no pin"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off the $pin_edge edge, off [join $pin_layers /] or supply pins off $top_supply_layer: [lrange $misplaced 0 4]"
} else {
  pass "$signal_pins signal pins on the $pin_edge edge on [join $pin_layers /], supply pins on $top_supply_layer"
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
if {[info exists scan_chains]} {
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
