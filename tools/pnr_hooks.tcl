# the router's own commands, called by the flow through run_hook

proc hook_constraints {} {
  set_effort normal
}

proc hook_report {dir} {
  report_failing_paths -max_count 50 -file $dir/failing_paths.json
}

# the tree builder spends skew on data paths unless it is bounded
proc hook_cts_options {} {
  global cts_max_skew cts_useful_skew
  set options [list -max_skew $cts_max_skew]
  if {[info exists cts_useful_skew]} {
    lappend options -useful_skew $cts_useful_skew
  }
  return $options
}
