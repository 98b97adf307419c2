proc scan_flop_insts {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

# removes a cell that drives nothing, then the cells that only fed it
proc remove_unused {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$term isOutputSignal] && [has_loads $net]} {
      return
    }
    if {[$term isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {![has_loads $net]} {
      set drivers {}
      foreach term [$net getITerms] {
        lappend drivers [$term getInst]
      }
      odb::dbNet_destroy $net
      foreach driver $drivers {
        remove_unused $driver
      }
    }
  }
}

# The port keeps its net, whose driver in the source (a tie cell, or a buffer of one)
# is taken off it and removed with whatever fed only that driver.
proc release_port {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      error "scan output $port_name also feeds [[$term getInst] getName]"
    }
    set driver [$term getInst]
    $term disconnect
    remove_unused $driver
  }
  return $net
}

# Flops are taken in vertical bands, down the first band, up the next and so on from
# west to east, and the sequence is cut into equal chains. Each chain ends on a lockup
# latch open while the clock is low, then an AND with the scan enable, so the scan
# outputs hold 0 outside shift.
proc stitch_scan_chains {chains enable_port clock_port lockup_master gate_master {band_width 10.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band [expr {round($band_width * $dbu)}]

  set keyed {}
  foreach inst [scan_flop_insts] {
    lassign [inst_center $inst] x y
    set column [expr {($x - [$core xMin]) / $band}]
    set along [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $along $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 3]
  }

  set enable_net [[$block findBTerm $enable_port] getNet]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set chain_count [llength $chains]
  set total [llength $ordered]
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] in_port out_port
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    set members [lrange $ordered $first $last]
    lappend lengths [llength $members]

    set previous [[$block findBTerm $in_port] getNet]
    if {$previous eq "NULL"} {
      error "scan input $in_port drives nothing"
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
    }

    # lockup latch and output gate beside the last flop
    lassign [inst_center [lindex $members end]] x y
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$index"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $clock_net
    set held [odb::dbNet_create $block "scan_held_$index"]
    [$lockup findITerm Q] connect $held

    set out_net [release_port $out_port]
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$index"]
    [$gate findITerm A] connect $held
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $out_net
    foreach inst [list $lockup $gate] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  return $lengths
}
