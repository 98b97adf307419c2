# One session of the timer probe: a design read as scripts/timer_probe.py sets it up, then
# the slack lines that the probe compares, with the path behind each.
set out $::env(PROBE_OUT)

if {[catch {

foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(PROBE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(PROBE_TOP)
read_spef $::env(PROBE_SPEF)
# The project's mode constraints place the port budgets at the mean clock arrival, which the
# sign-off helper measures once it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)

set results [open $out w]
if {$::env(PROBE_KIND) eq "port"} {
  # as the views check times the block's side: every data input at its clock's edge
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk tck tdi tms trst_n}} {
      lappend data_inputs $port
    }
  }
  set_input_delay 0 -clock clk $data_inputs
  set_propagated_clock [all_clocks]
  set port [get_ports $::env(PROBE_PORT)]
  puts $results [format "hold %.2f" [get_property $port slack_min]]
  report_checks -from $port -path_delay min -format full_clock_expanded -fields {slew cap input_pin} -digits 2
} else {
  # As flat timing does: OpenSTA passes no rising edge through a clock gate whose test enable is
  # held at 1, as in shift mode, so such an enable is set to 0 in both timers.
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    set test_enable [get_pins -quiet [get_full_name $gate]/SE]
    if {$test_enable ne "" && [sta::pin_sim_logic_value $test_enable] eq "1"} {
      set_case_analysis 0 $test_enable
    }
  }
  set_propagated_clock [all_clocks]
  foreach {check delay ends} {setup max all hold min all outputs max outputs} {
    # the worst path of every group, and of those the worst
    set path ""
    set to [expr {$ends eq "outputs" ? [list -to [all_outputs]] : {}}]
    foreach candidate [find_timing_paths -path_delay $delay {*}$to -group_path_count 1] {
      if {$path eq "" || [$candidate slack] < [$path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      error "no $check path"
    }
    puts $results [format "$check %.2f [get_full_name [$path pin]]" [sta::time_sta_ui [$path slack]]]
    report_checks -path_delay $delay -to [$path pin] -format full_clock_expanded -fields {slew cap input_pin} -digits 2
  }
}
puts $results done
close $results

}]} {
  puts "Error: $::errorInfo"
  exit 1
}
exit 0
