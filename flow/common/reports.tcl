proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

# cell count, area and threshold mix; utilization counts taps and macros over the core, not fill
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set other_area 0.0
  set macros 0
  set hold_area 0.0
  array set vt {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[is_fill $master]} {
      continue
    }
    if {[is_tap $master]} {
      set other_area [expr {$other_area + $area}]
      continue
    }
    if {[$master isBlock]} {
      incr macros
      set other_area [expr {$other_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_([A-Z]+)$} [$master getName] -> flavor] && [info exists vt($flavor)]} {
      incr vt($flavor)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  return [dict create \
    cells $cells cell_area_um2 $cell_area macros $macros \
    utilization_pct [expr {100.0 * ($cell_area + $other_area) / $core_area}] \
    core_area_um2 $core_area \
    rvt $vt(R) lvt $vt(L) slvt $vt(SL) \
    slvt_pct [expr {$cells ? 100.0 * $vt(SL) / $cells : 0.0}] \
    hold_buffer_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]]
}

proc report_stage {stage} {
  set dir [report_dir $stage]
  set figures [cell_figures]
  dict set figures setup_wns_ps [worst_slack -max]
  dict set figures setup_tns_ps [total_negative_slack -max]
  dict set figures hold_wns_ps [worst_slack -min]

  set summary [open $dir/summary.rpt w]
  dict for {name value} $figures {
    if {[string is integer $value]} {
      puts $summary [format "%-16s %d" $name $value]
    } else {
      puts $summary [format "%-16s %.2f" $name $value]
    }
  }
  close $summary
  set line {}
  dict for {name value} $figures {
    lappend line "$name [format %.6g $value]"
  }
  puts "$stage: [join $line {, }]"

  report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $dir/setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $dir/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_design_area > $dir/area.rpt
}
