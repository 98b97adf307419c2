# One timing session of the hand-off constraints' check. On the source side it reads a mode's
# constraints as the sign-off does, on the final netlist and parasitics, and writes them out
# resolved; on the resolved side it reads that file alone and writes it out again. Both sides
# list the setup and hold slack of every endpoint and every input.
set side   $::env(HANDOFF_SIDE)
set output $::env(HANDOFF_OUT)

if {[catch {

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

if {$side eq "source"} {
  # the port budgets count from the register nearest the mean clock arrival, which the
  # sign-off environment's helper finds once it is told that the tree is built
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 6 $::env(HANDOFF_RESOLVED)
} else {
  if {[info commands at_mean_arrival] ne ""} {
    error "the sign-off environment's helper is loaded in the resolved session"
  }
  read_sdc $::env(HANDOFF_RESOLVED)
  # written out again, it must give the source side's text
  write_sdc -no_timestamp -digits 6 $::env(HANDOFF_REWRITTEN)
}

# the setup and hold slack of each object, "-" where untimed
proc slack_lines {stream kind objects} {
  set count 0
  foreach object $objects {
    set line "$kind [get_full_name $object]"
    foreach property {slack_max slack_min} {
      set slack [get_property $object $property]
      if {$slack eq "INF" || $slack eq "-INF"} {
        append line " -"
      } else {
        append line [format " %.4f" $slack]
      }
    }
    puts $stream $line
    incr count
  }
  puts $stream "${kind}s $count"
}

set results [open $output w]
puts $results "units [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
slack_lines $results end [sta::endpoints]
# every input's worst path, which an endpoint's slack can hide
slack_lines $results input [all_inputs]
puts $results done
close $results

}]} {
  puts "Error: $::errorInfo"
  exit 1
}
exit 0
