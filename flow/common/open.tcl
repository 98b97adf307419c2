set block        $::env(BLOCK)
set build_dir    $::env(BUILD_DIR)
set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

source $flow_dir/$block/setup.tcl

set_thread_count $::env(THREADS)

# Tool hooks: the router's own commands stand in tools/, and a hook may return options
# that the flow adds to a command.
proc run_hook {name args} {
  if {[info procs hook_$name] ne ""} {
    return [hook_$name {*}$args]
  }
  return {}
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
    read_lef $lef
  }
}

# corners are named after their environment variables: slow reads SLOW_LIBS and
# SLOW_MACRO_LIBS, so that each macro gives the view of its own corner
proc read_timing {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat [env_list [string toupper $corner]_LIBS] [env_list [string toupper $corner]_MACRO_LIBS]]
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Clock wires are estimated on M5, where the tree is routed, rather than at the
# platform's average of all layers.
proc read_constraints {} {
  global platform_dir clock_wire_layer dont_use
  read_sdc $::env(SDC_FILE)
  run_hook constraints
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
}

# behind the clock tree, the constraints count port delays from the tree's mean arrival
proc open_stage {stage corners} {
  global build_dir block
  read_db $build_dir/$stage/$block.odb
  read_timing $corners
  if {$stage in {cts route eco final}} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  apply_layers
}

proc apply_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc save_stage {stage} {
  global build_dir block
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$block.odb
  write_def $build_dir/$stage/$block.def
}

proc report_dir {stage} {
  global build_dir
  set dir $build_dir/$stage/reports
  file mkdir $dir
  return $dir
}
