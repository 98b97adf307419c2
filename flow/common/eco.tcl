source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/extract.tcl
source $flow_dir/$block/clock.tcl

set corners {slow fast}
open_stage route $corners
run_hook eco
set report [report_dir eco]
set db_block [ord::get_db_block]
file mkdir $build_dir/eco

# parasitics of the routed wires; the kit has one set of extraction rules for every corner
proc extract_routes {spef} {
  global corners
  extract_layout $spef
  read_extracted $spef $corners
}

proc net_of_changed {nets inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The router leads a few nets round crowded corners of the port strips, at several times their
# length, and they then arrive over the slew limit (top_final_10: three pins up to 392 ps at
# sign-off, 355 ps here). The driver of each pin over the target at the slow corner moves up two
# drive strengths. The target keeps 40 ps in hand for nets that a later round routes again.
set slew_target 280
proc strengthen_slow_drivers {target file} {
  global db_block
  report_check_types -max_slew -max_count 200 -digits 1 > $file
  set drivers {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] ||
        $slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
    if {$net eq ""} {
      error "eco: no net at $pin"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] [list $inst $pin]
    }
  }
  close $stream

  set swapped 0
  dict for {name entry} $drivers {
    lassign $entry inst pin
    if {[$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7.*)$} $master -> stem size strength tail]} {
      continue
    }
    # stronger sizes of the same cell and threshold voltage, weakest first
    set larger {}
    foreach cell [get_lib_cells -quiet */${stem}*$tail] {
      set candidate [get_name $cell]
      if {[regexp "^${stem}(\[0-9\]+)f?${tail}\$" $candidate -> other] && $other > $size} {
        lappend larger [list $other $candidate]
      }
    }
    set larger [lmap entry [lsort -integer -index 0 [lsort -unique $larger]] {lindex $entry 1}]
    if {![llength $larger]} {
      continue
    }
    set choice [lindex $larger [expr {min(1, [llength $larger] - 1)}]]
    $inst swapMaster [[ord::get_db] findMaster $choice]
    puts "eco: $name from $master to $choice, for $pin"
    incr swapped
  }
  return $swapped
}

# One round: repair on the extracted routes, legalize the new and resized cells with the rest
# locked, and route again the nets whose pins were added, swapped or moved.
proc eco_round {round} {
  global db_block hold_margin signal_layers route_adjustment report build_dir block slew_target
  extract_routes $build_dir/eco/$block.round$round.spef
  puts "eco: round $round before the repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
  report_checks -path_delay max -group_path_count 20 -digits 1 > $report/setup_round$round.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $report/hold_round$round.rpt

  set before {}
  foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # No repair_design here: on these routes it split long nets with small buffers placed
  # together at one end, which left them slower after routing (run top_eco_1).
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  global_route -start_incremental

  # a block's clock plan may move port registers nearer the mean arrival first
  if {$round == 1 && [info procs balance_port_registers] ne ""} {
    balance_port_registers $report/port_skew.rpt
  }

  # Hold buffers of earlier stages on paths that now miss setup come out, and hold repair puts
  # back what the extracted routes need: on the rasterizer inputs of run top_eco_6 seven of
  # them took 230 ps of setup where hold had 78 ps to spare.
  set late {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || ![string match hold* [get_full_name $cell]]} {
        continue
      }
      set inst [$db_block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} {
        dict set late [$inst getName] $inst
      }
    }
  }
  set rejoined {}
  dict for {name inst} $late {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend rejoined [$net getName]
      }
    }
  }
  if {[dict size $late]} {
    remove_buffers {*}[dict keys $late]
  }
  puts "eco: round $round, [dict size $late] hold buffers taken off late paths"

  set stronger [strengthen_slow_drivers $slew_target $report/slew_round$round.rpt]
  puts "eco: round $round, $stronger drivers of slow nets made stronger"

  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin

  set changed {}
  set locked {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    set nets [net_of_changed $nets $inst]
  }
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      set nets [net_of_changed $nets $inst]
    }
  }
  foreach name $rejoined {
    set net [$db_block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach net [$db_block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [llength $changed] cells new or resized, [dict size $nets] nets routed again"

  global_route -end_incremental -congestion_report_file $report/congestion_round$round.rpt
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $report/drc.rpt -verbose 1
}

# Two rounds at the top. Second rounds without the hold trim lost time, because the nets that
# they routed again came out slower than their estimates (runs top_eco_3b, top_eco_4 and
# top_eco_5). With it the second round changed 67 cells and took the top from -34 ps to
# -0.06 ps (run top_eco_8).
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round
}
save_stage eco

# the timing that the final stage will see, from the new wires
extract_routes $build_dir/eco/$block.spef
report_stage eco
run_hook report $report
