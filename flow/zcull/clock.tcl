# One tree from the clk pin at the west end of the spine for the top's registers, the tiles'
# clk pins and the axi_clk gate. Low-threshold buffers keep the insertion short, and the skew
# bound keeps the port registers within the sign-off's 30 ps of the mean.
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx12f_ASAP7_75t_L
set cts_max_skew     25
# The registers behind the rasterizer and shader-core ports were clocked 20 to 90 ps ahead of
# the mean arrival that their port budgets count from (run top_eco_2), so the tree may spend
# some skew where a path needs it.
set cts_useful_skew  40
set cts_cluster_size 20
set cts_cluster_span 30

# hold margin of the top, for the few ps that flat timing loses
set hold_margin      6

# The SRAM clock pins run ahead of the registers that drive the SRAMs' inputs, so that their
# 50 ps of hold is met by the registers' own clock-to-output delay at the fast corner.
set sram_clock_pins   {rclk wclk}
set sram_clock_lead   30
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_data_pins    {raddr_in* waddr_in* wdata_in* ren_in wen_in}

# The tree builder would put the SRAMs on a tree of their own, far ahead of the registers, so
# their clock pins leave the net while the tree is built.
proc before_clock_tree {} {
  global sram_master sram_clock_pins sram_clock_insts
  set sram_clock_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] disconnect
    }
    lappend sram_clock_insts [$inst getName]
  }
}

# midpoint of the early and late rising arrival at a pin, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# clock nets from a register's clock pin up to the clock port, leaf first
proc tree_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
        set next [$term getNet]
        break
      }
    }
    set net $next
  }
  return $nets
}

# Each SRAM hangs on a buffer of its own, fed from a level of the register tree above the
# register nearest to it, so that at the fast corner it leads the mean arrival at the
# registers that drive it by the lead or a little more.
proc after_clock_tree {} {
  global sram_master sram_clock_insts sram_clock_pins sram_clock_lead sram_clock_buffer sram_data_pins
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # registers that drive each SRAM, their mean arrival and the tree above the nearest one
  set plans {}
  foreach name $sram_clock_insts {
    set inst [$block findInst $name]
    set data {}
    foreach iterm [$inst getITerms] {
      foreach pattern $sram_data_pins {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend data [sta::db_to_sta_pin $iterm]
          break
        }
      }
    }
    set registers {}
    foreach pin [get_fanin -to $data -startpoints_only] {
      if {![get_property $pin is_port] && [get_property $pin is_clock]} {
        lappend registers $pin
      }
    }
    if {![llength $registers]} {
      error "no register drives $name"
    }
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [rise_arrival $pin fast]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set pin_box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
    set nearest ""
    foreach pin $registers {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [sta::sta_to_db_pin $pin]
        set nearest_distance $distance
      }
    }
    set levels [tree_path $nearest]

    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    set clock_net [odb::dbNet_create $block "${name}_clock"]
    [$buffer findITerm Y] connect $clock_net
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] connect $clock_net
    }
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    dict set plans $name [list $buffer [llength $registers] $mean $levels]
  }
  global_connect
  detailed_placement

  # Levels are tried from the leaf up until the SRAM leads its registers by the lead or more,
  # and one level back down where it leads by far more.
  dict for {name plan} $plans {
    dict set level_index $name 0
    dict set settled $name 0
  }
  while {1} {
    dict for {name plan} $plans {
      lassign $plan buffer count mean levels
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $levels [dict get $level_index $name]]
    }
    estimate_parasitics -placement
    set moved 0
    dict for {name plan} $plans {
      lassign $plan buffer count mean levels
      set inst [$block findInst $name]
      set sram_arrival [rise_arrival [sta::db_to_sta_pin [$inst findITerm [lindex $sram_clock_pins 0]]] fast]
      set index [dict get $level_index $name]
      dict set results $name [list $sram_arrival [lindex $levels $index]]
      set lead [expr {$mean - $sram_arrival}]
      if {[dict get $settled $name]} {
        continue
      }
      if {$lead < $sram_clock_lead && $index < [llength $levels] - 1} {
        dict set level_index $name [incr index]
        incr moved
      } elseif {$lead > 2 * $sram_clock_lead && $index > 0} {
        dict set level_index $name [incr index -1]
        dict set settled $name 1
        incr moved
      } else {
        dict set settled $name 1
      }
    }
    if {!$moved} {
      break
    }
  }

  set report [open [report_dir cts]/sram_clocks.rpt w]
  puts $report [format "%-24s %9s %10s %10s %10s %s" sram registers reg_mean_ps target_ps sram_ps tap_net]
  dict for {name plan} $plans {
    lassign $plan buffer count mean levels
    lassign [dict get $results $name] sram_arrival net
    puts $report [format "%-24s %9d %10.1f %10.1f %10.1f %s" $name $count $mean [expr {$mean - $sram_clock_lead}] $sram_arrival [$net getName]]
  }
  close $report
}

# Port budgets count from the mean clock arrival at the registers on port paths, and sign-off
# holds each of them within 5% of the period (34.5 ps) of that mean at every corner. The tree's
# useful skew left the 48 shader-core registers of record path 6 up to 44.8 ps ahead of it
# (run top_signoff_4). After routing, on the extracted wires, the port registers of a leaf net
# that run more than the window ahead of the mean at the slow corner move behind a buffer of
# their own, of the size that brings them nearest the mean; the ECO's repair then meets the hold
# that this costs.
set port_skew_clock   clk
set port_skew_ports   {rast_* sc_* tm_* axi_clk_en}
set port_skew_window  20
set port_skew_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# clock pins of the registers that the port paths start or end at
proc port_register_pins {} {
  global port_skew_clock port_skew_ports
  set inputs {}
  set outputs {}
  foreach pattern $port_skew_ports {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set clocked {}
  foreach pin [all_registers -clock $port_skew_clock -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $clocked [get_full_name $cell]]} {
      dict set found [get_full_name $cell] [dict get $clocked [get_full_name $cell]]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clocked $cell]} {
      dict set found $cell [dict get $clocked $cell]
    }
  }
  return [dict values $found]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_port_registers {file} {
  global port_skew_window port_skew_buffers
  set pins [port_register_pins]
  if {![llength $pins]} {
    error "eco: no port registers of the clock found"
  }
  set mean [mean_arrival $pins]
  set early {}
  set worst 0.0
  foreach pin $pins {
    set offset [expr {[rise_arrival $pin slow] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset < -$port_skew_window} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set report [open $file w]
  puts $report [format "port registers %d, mean arrival %.1f ps, furthest %.1f ps from it, window %d ps" \
    [llength $pins] $mean $worst $port_skew_window]
  puts $report [format "%-40s %5s %10s %10s %s" leaf_net loads before_ps after_ps buffer]

  set block [ord::get_db_block]
  dict for {net loads} $early {
    set before [expr {[mean_arrival $loads] - $mean}]
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $loads] / $dbu}] [expr {double($sum_y) / [llength $loads] / $dbu}]]
    set buffer [insert_buffer -buffer_cell [lindex $port_skew_buffers 0] -load_pins $loads \
      -location $location -buffer_name port_skew_buffer -net_name port_skew_clock]
    set db_buffer [sta::sta_to_db_inst $buffer]
    [[$db_buffer findITerm Y] getNet] setSigType CLOCK
    set best ""
    foreach master $port_skew_buffers {
      $db_buffer swapMaster [[ord::get_db] findMaster $master]
      set after [expr {[mean_arrival $loads] - $mean}]
      if {$best eq "" || abs($after) < abs($best_after)} {
        set best $master
        set best_after $after
      }
    }
    $db_buffer swapMaster [[ord::get_db] findMaster $best]
    puts $report [format "%-40s %5d %10.1f %10.1f %s" $net [llength $loads] $before $best_after $best]
  }
  set worst 0.0
  set mean [mean_arrival $pins]
  foreach pin $pins {
    set worst [expr {max($worst, abs([rise_arrival $pin slow] - $mean))}]
  }
  puts $report [format "after: mean arrival %.1f ps, furthest %.1f ps from it" $mean $worst]
  close $report
  puts "eco: [dict size $early] leaf nets of early port registers behind buffers of their own; furthest now [format %.1f $worst] ps from the mean"
}
