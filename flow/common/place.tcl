source $::env(FLOW_DIR)/common/open.tcl
source $flow_dir/common/scan_chains.tcl
source $flow_dir/common/reports.tcl

# buffer_ports passes over an input whose load is a dont_touch cell (a clock gate's enable, the
# reset and scan enable cells): each such input gets a buffer at its pin. Then the ports' nets,
# and the input buffers, are held as they stand, so that no later repair takes a port buffer out,
# moves it away from its pin or puts logic on a port's net.
proc hold_port_buffers {master} {
  set db_block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inserted 0
  set held 0
  foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set load [lindex $loads 0]
      if {[llength $loads] != 1 ||
          ![get_property [get_lib_cells -of_objects [get_cells [[$load getInst] getName]]] is_buffer]} {
        lassign [$bterm getFirstPinLocation] found x y
        set dbu [$db_block getDbUnitsPerMicron]
        insert_buffer -net [$bterm getName] -buffer_cell $master \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer
        incr inserted
      }
      set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]]]]
    }
    set_dont_touch [get_nets [$net getName]]
    incr held
  }
  puts "place: $inserted port buffers added, $held ports' nets held"
}

open_stage scan {slow fast}
run_hook place

# Pins left to float turn the placer's timing aims off, so a block whose pins are all fixed
# in the floorplan says so (place_skip_io 0).
set place_options {}
if {![info exists place_skip_io] || $place_skip_io} {
  lappend place_options -skip_io
}
global_placement -timing_driven -density $place_density {*}$place_options

# scan chains in placement order, by the block's own plan where it has one
if {[file exists $flow_dir/$block/scan_chains.tcl]} {
  source $flow_dir/$block/scan_chains.tcl
  file mkdir $build_dir/place/reports
  set chain_lengths [stitch_block_chains]
} else {
  set chain_lengths [stitch_scan_chains $scan_chains $scan_enable $clock_port $lockup_master $scan_gate_master]
}
puts "place: scan chains of [join $chain_lengths {, }] flops"
detailed_placement

# a buffer at every port, so that the pins see one known cell
buffer_ports -inputs -outputs
if {[info exists hold_port_buffers] && $hold_port_buffers} {
  hold_port_buffers $port_buffer_master
}
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set report [report_dir place]
set chain_file [open $report/chains.rpt w]
puts $chain_file "chains [join $chain_lengths { }]"
close $chain_file
report_stage place
run_hook report $report

save_stage place
