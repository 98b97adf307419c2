source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$block/clock.tcl

set corners {slow fast}
open_stage route $corners
run_hook eco
set report [report_dir eco]
set db_block [ord::get_db_block]
file mkdir $build_dir/eco

# parasitics of the routed wires; the kit has one set of extraction rules for every corner
proc extract_routes {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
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

# One round: repair on the extracted routes, legalize the new and resized cells with the rest
# locked, and route again the nets whose pins were added, swapped or moved.
proc eco_round {round} {
  global db_block hold_margin signal_layers route_adjustment report build_dir block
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

# One round at the top. Each second round that was tried lost time, because the nets that it
# routed again came out slower than their estimates: sizing all cells again (run top_eco_3b),
# the failing paths' cells alone (top_eco_4), and hold mended only where it failed (top_eco_5).
set eco_rounds 1
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round
}
save_stage eco

# the timing that the final stage will see, from the new wires
extract_routes $build_dir/eco/$block.spef
report_stage eco
run_hook report $report
