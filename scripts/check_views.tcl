set side   $::env(VIEWS_SIDE)
set output $::env(VIEWS_OUT)

if {[catch {

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# The block's side reads its netlist with the final parasitics and the constraints that wrote
# the views. The view's side has only the block's ports, so it takes their clocks and holds.
if {$side eq "block"} {
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
} else {
  foreach clock $::env(VIEWS_CLOCKS) {
    lassign [split $clock :] name period
    create_clock -name $name -period $period [get_ports $name]
  }
  foreach pattern $::env(VIEWS_CASES) {
    set_case_analysis 0 [get_ports $pattern]
  }
}

# the same budgets on both sides: every port at its clock's edge, with no driver or load
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk tck tdi tms trst_n}} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "tdo"} {
    lappend data_outputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk $data_outputs
# the TAP's ports, where the block has them
set tap_inputs [get_ports -quiet {tdi tms trst_n}]
if {[llength $tap_inputs] > 0} {
  set_input_delay 0 -clock tck $tap_inputs
  set_output_delay 0 -clock tck [get_ports tdo]
}
set_propagated_clock [all_clocks]

set results [open $output w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk tck}} {
    continue
  }
  set direction [get_property $port direction]
  set line "port $name $direction"
  # An input that drives nothing reads 0 on the block's side and INF on the view's, as does
  # every port that no check reaches. Both are written as untimed.
  set loads 1
  if {$direction eq "input"} {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
    }
  }
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {$slack eq "INF" || !$loads} {
      append line " -"
    } else {
      append line [format " %.2f" $slack]
    }
  }
  puts $results $line
}
puts $results done
close $results

}]} {
  puts "Error: $::errorInfo"
  exit 1
}
exit 0
