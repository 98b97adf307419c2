# Chains 2i and 2i+1 run through tile i. Each starts with a segment of the top's scan flops
# nearest the tile, then a lockup latch on the top's clock, then the tile's own chain, which
# leaves the tile at its scan_out already gated by scan_en, and ends on the segment's last
# flop. The top segments are cut so that every chain holds the same number of flops, the
# tile's included.

proc tile_chain_lengths {report} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {chains\s+(\d+)\s+(\d+)} $text -> first second]} {
    error "no chain lengths in $report"
  }
  return [list $first $second]
}

# Flops in vertical bands from west to east, down the first band and up the next, so that
# each neighbour in the list is a neighbour on the die.
proc serpentine {insts {band_width 10.0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_width * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc add_lockup {name data_net clock_net x y} {
  global lockup_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set held [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $held
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $held
}

proc stitch_block_chains {} {
  global tile_master scan_chain_count tile_chain_report build_dir clock_port scan_enable scan_gate_master
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set tile_lengths [tile_chain_lengths $tile_chain_report]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {^u_tile(\d+)$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  if {[dict size $tiles] * 2 != $scan_chain_count} {
    error "[dict size $tiles] tiles for $scan_chain_count chains"
  }

  # segment lengths that even out the chains
  set flops [scan_flop_insts]
  set total [expr {[llength $flops] + [dict size $tiles] * [tcl::mathop::+ {*}$tile_lengths]}]
  set per_chain [expr {$total / $scan_chain_count}]
  set spare [expr {$total % $scan_chain_count}]
  set segment {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$per_chain + ($chain < $spare ? 1 : 0) - [lindex $tile_lengths [expr {$chain % 2}]]}]
    if {$length < 0} {
      error "the tile's chains are longer than a whole chain"
    }
    dict set segment $chain $length
  }

  # Tiles i and i+4 share a column. The flops are dealt to the columns west to east in the
  # order of their x, as many as each column's chains take, and within a column to the north
  # tile from the top down and to the south tile with the rest. Each segment so stays in one
  # piece of the die, even where the shared logic at the east end moves the column bounds.
  dict for {tile tile_inst} $tiles {
    dict set room $tile [expr {[dict get $segment [expr {2 * $tile}]] + [dict get $segment [expr {2 * $tile + 1}]]}]
    dict set members $tile {}
  }
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [inst_center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set first 0
  foreach column {0 1 2 3} {
    set north $column
    set south [expr {$column + 4}]
    set count [expr {[dict get $room $north] + [dict get $room $south]}]
    set by_y {}
    foreach entry [lrange $by_x $first [expr {$first + $count - 1}]] {
      set inst [lindex $entry 1]
      lappend by_y [list [lindex [inst_center $inst] 1] $inst]
    }
    incr first $count
    set index 0
    foreach entry [lsort -integer -decreasing -index 0 $by_y] {
      dict lappend members [expr {$index < [dict get $room $north] ? $north : $south}] [lindex $entry 1]
      incr index
    }
  }

  set table [open $build_dir/place/reports/chain_table.rpt w]
  set order [open $build_dir/place/reports/chain_order.rpt w]
  puts $table [format "%-12s %-13s %4s %10s %8s %10s %8s" chain_in chain_out tile top_flops lockups tile_flops total]
  set lengths {}
  foreach tile [lsort -integer [dict keys $tiles]] {
    set tile_inst [dict get $tiles $tile]
    set ordered [serpentine [dict get $members $tile]]
    set start 0
    foreach part {0 1} {
      set chain [expr {2 * $tile + $part}]
      set count [dict get $segment $chain]
      set part_flops [lrange $ordered $start [expr {$start + $count - 1}]]
      incr start $count

      # flops of other clocks (axi_clk) first, each clock ending on a lockup latch
      set groups {}
      foreach inst $part_flops {
        dict lappend groups [[clock_net_of $inst] getName] $inst
      }
      set names [lsort [dict keys $groups]]
      set main [$clock_net getName]
      if {$main ni $names} {
        error "chain $chain has no flop on [$clock_net getName]"
      }
      set names [concat [lsearch -all -inline -not $names $main] [list $main]]

      # The tile's chain ends on a latch that opens with clk low, which leaves half a shift
      # cycle to reach a port across the die (run top_signoff_1: 428 ps short). A flop of the
      # top on clk takes it over, and the port gets a whole cycle.
      set tail [lindex [dict get $groups $main] end]
      dict set groups $main [lrange [dict get $groups $main] 0 end-1]

      set in_port "scan_in\[$chain\]"
      set out_port "scan_out\[$chain\]"
      set previous [[$block findBTerm $in_port] getNet]
      set tile_in [$tile_inst findITerm "scan_in\[$part\]"]
      if {[$tile_in getNet] ne "NULL"} {
        $tile_in disconnect
      }
      set lockups 0
      puts $order "chain $chain $in_port -> $out_port"
      foreach name $names {
        set group [dict get $groups $name]
        foreach inst $group {
          set si [$inst findITerm SI]
          if {[$si getNet] ne "NULL"} {
            $si disconnect
          }
          $si connect $previous
          set previous [output_net $inst QN]
          puts $order "  top [$inst getName]"
        }
        if {$name ne $main} {
          set previous [add_lockup "scan_lockup_${chain}_$lockups" $previous [clock_net_of [lindex $group 0]] {*}[inst_center [lindex $group end]]]
          puts $order "  lockup scan_lockup_${chain}_$lockups on $name"
          incr lockups
        }
      }

      # Into the tile through a lockup latch on the top's clock, beside the tile's pin, since
      # the latch gives the tile only the low half of the cycle.
      set pin_box [$tile_in getBBox]
      set previous [add_lockup "scan_lockup_${chain}_tile" $previous $clock_net [$pin_box xMin] [$pin_box yMin]]
      incr lockups
      $tile_in connect $previous
      puts $order "  lockup scan_lockup_${chain}_tile on [$clock_net getName]"
      puts $order "  tile [$tile_inst getName] scan_in\[$part\] .. scan_out\[$part\], [lindex $tile_lengths $part] flops"

      # the tile's scan_out feeds the last top flop, which drives the chain's output port
      # through a gate that holds it at 0 outside shift
      set previous [output_net $tile_inst "scan_out\[$part\]"]
      set si [$tail findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      puts $order "  top [$tail getName]"
      set out_net [release_port $out_port]
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_master] "scan_out_gate_$chain"]
      [$gate findITerm A] connect [output_net $tail QN]
      [$gate findITerm B] connect $enable_net
      [$gate findITerm Y] connect $out_net
      $gate setLocation {*}[inst_center $tail]
      $gate setPlacementStatus PLACED

      set length [expr {[llength $part_flops] + [lindex $tile_lengths $part]}]
      lappend lengths $length
      puts $table [format "%-12s %-13s %4d %10d %8d %10d %8d" $in_port $out_port $tile [llength $part_flops] $lockups [lindex $tile_lengths $part] $length]
    }
  }
  close $table
  close $order
  global_connect
  return $lengths
}
