set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set prefix      $::env(FLAT_PREFIX)
set tile_master $::env(FLAT_TILE_MASTER)
set started     [clock seconds]

proc step {name} {
  puts "flat: $name [expr {[clock seconds] - $::started}]"
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc picoseconds {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

if {[catch {

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
step link

set tiles [lsort -dictionary [names [get_cells -filter "ref_name == $tile_master" *]]]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
  error "found [llength $tiles] instances of $tile_master ([join $tiles { }]), expected $::env(FLAT_TILE_COUNT)"
}

# parasitics, stitched into one file or each level's own
if {$::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
read_spef $::env(FLAT_TOP_SPEF)
step parasitics

# The port budgets are placed at the mean clock arrival, which at_mean_arrival measures only once
# it is told that the tree is built.
set ::clock_tree_built 1
foreach sdc [concat $::env(FLAT_SDC) $::env(FLAT_EXTRA_SDC)] {
  read_sdc $sdc
}

# OpenSTA passes no rising edge through an integrated clock gate whose test enable is held at 1,
# which left the registers behind the AXI4-Lite clock gate untimed in shift mode. Such a test
# enable is set to 0 instead. The gate's clock arcs stay as they are, and its enable gets a
# check that the open gate does not need.
set released 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set test_enable [get_pins -quiet [get_full_name $gate]/SE]
  if {$test_enable ne "" && [sta::pin_sim_logic_value $test_enable] eq "1"} {
    set_case_analysis 0 $test_enable
    incr released
  }
}
set_propagated_clock [all_clocks]
step constraints

set results [open $prefix.txt w]
puts $results "session $mode $corner [llength $tiles]"
puts $results "released $released"

# every endpoint must be timed
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained
step unconstrained

# slack
foreach {check side} {setup max hold min} {
  puts $results "slack $check [format %.2f [worst_slack -$side]] [format %.2f [total_negative_slack -$side]]"
}
step slack

# Slew at every pin against its limit, and the worst in the clock network. Each level's own
# sign-off sees the other level only as a view, so the tile's tree as driven from the top is
# measured here alone.
set clock_pins 0
set worst_clock_slew 0.0
set worst_clock_pin -
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
}
report_check_types -max_slew -violators -max_count 1000 > $prefix.slew
puts $results "slew [sta::max_slew_violation_count] $clock_pins [format %.2f $worst_clock_slew] $worst_clock_pin"
step slew

# worst paths
file delete $prefix.paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 2 >> $prefix.paths
}
step paths

# Annotation. Nets that drive no load (unused inputs and carry outputs) carry no parasitics and
# are counted apart. Nets that cross a tile pin are counted apart too, because each level's file
# gives only its own side of them.
report_parasitic_annotation -report_unannotated > $prefix.annotation
set stream [open $prefix.annotation]
set text [read $stream]
close $stream
set section ""
array set counts {unannotated 0 partial 0 unloaded 0 boundary 0}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    # a pin without a net comes back as the name NULL
    if {$net eq "NULL"} {
      set net ""
    }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    set boundary -1
    if {$net ne ""} {
      foreach tile $tiles {
        set boundary [expr {max($boundary, [lsearch -regexp [names [get_pins -quiet -of_objects $net]] "^$tile/\[^/\]+\$"])}]
      }
    }
    if {$driver eq ""} {
      incr counts($section)
    } elseif {$net eq "" || ([llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] <= 1)} {
      incr counts(unloaded)
    } elseif {$section eq "partial" && $boundary >= 0} {
      incr counts(boundary)
    } else {
      incr counts($section)
    }
  }
}
puts $results "annotation $counts(unannotated) $counts(partial) $counts(unloaded) $counts(boundary)"
step annotation

# Port registers. Every path through a tile pin is found once per endpoint and check, and the
# clock arrivals at its launching and capturing clock pins are read at both sides.
proc instance_kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    return macro
  }
  return register
}

set latencies {}
proc clock_latency {pin tag} {
  global latencies
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> clock mark]} {
    error "no clock in the tag at [get_full_name $pin]"
  }
  set key [list [get_full_name $pin] $clock $mark]
  if {[dict exists $latencies $key]} {
    return [dict get $latencies $key]
  }
  set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> other other_mark]
            && $other eq $clock && $other_mark eq $mark} {
          lappend times [expr {[$path arrival] - $edge_time}]
        }
      }
      $paths finish
    }
    if {![llength $times]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    lappend found [picoseconds [tcl::mathfunc::$side {*}$times]]
  }
  dict set latencies $key $found
  return $found
}

set crossing_pins {}
proc crossing_pin {tile pin} {
  global crossing_pins
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {![dict exists $crossing_pins $key]} {
    set found [lsearch -inline -all -glob [names [get_pins -of_objects $net]] $tile/*]
    dict set crossing_pins $key [lsearch -inline -all -regexp $found {^[^/]+/[^/]+$}]
  }
  return [dict get $crossing_pins $key]
}

proc crossing_line {tile direction check end} {
  set path [$end path]
  set start [[$path start_path] pin]
  set sequence [lreverse [$path pins]]
  set first [lsearch -exact $sequence $start]
  set launch_kind [instance_kind $start]
  set launch_clock [expr {$first > 0 ? [lindex $sequence $first-1] : ""}]
  if {$launch_kind ne "port" && ($launch_clock eq ""
      || [get_cells -of_objects $launch_clock] ne [get_cells -of_objects $start])} {
    set launch_kind logic
  }
  set capture [$end pin]
  set capture_kind [instance_kind $capture]
  if {[$end is_latch_check]} {
    set capture_kind latch
  } elseif {![$end is_check]} {
    set capture_kind [expr {[$end is_output_delay] ? "port" : "bound"}]
  }

  # the top's pin next to the tile edge names the crossing
  set data [lrange $sequence $first end]
  set inside [lmap pin $data { string match $tile/* [get_full_name $pin] }]
  if {$direction eq "input"} {
    set edge [expr {[lsearch $inside 1] - 1}]
  } else {
    set edge [lsearch -start [lsearch $inside 1] $inside 0]
  }
  set crossing [expr {$edge >= 0 ? [crossing_pin $tile [lindex $data $edge]] : ""}]
  if {[llength $crossing] != 1} {
    error "no single $tile pin on the path to [get_full_name $capture] ($crossing)"
  }

  set launch_latency {- -}
  set capture_latency {- -}
  if {$launch_kind eq "register"} {
    set launch_latency [clock_latency $launch_clock [[$path start_path] tag]]
  }
  if {$capture_kind eq "register"} {
    set capture_latency [clock_latency [[$end target_clk_path] pin] [[$end target_clk_path] tag]]
  }
  set launch_name [get_full_name $start]
  if {$launch_kind ne "port"} {
    set launch_name [get_full_name [get_cells -of_objects $start]]
  }
  set capture_name [get_full_name $capture]
  if {$capture_kind ne "port"} {
    set capture_name [get_full_name [get_cells -of_objects $capture]]
  }
  return [join [list crossing $tile [string range $direction 0 end-3] [file tail [lindex $crossing 0]] $check \
    $launch_kind $capture_kind $launch_name $capture_name \
    {*}$launch_latency {*}$capture_latency [picoseconds [$end slack]]]]
}

foreach tile $tiles {
  foreach direction {input output} {
    set pins [lmap pin [get_pins -filter "direction == $direction" $tile/*] {
      if {[sta::is_clock $pin]} continue
      set pin
    }]
    foreach {check side} {setup max hold min} {
      # the search frees the path ends of the one before, so each is read out at once
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 8 -unique_paths_to_endpoint]
      foreach end $ends {
        puts $results [crossing_line $tile $direction $check $end]
      }
    }
  }
  step "crossings $tile"
}

puts $results done
close $results

} message]} {
  puts "Error: $message"
  puts $::errorInfo
  exit 1
}
step done
exit 0
