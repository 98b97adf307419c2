# Parasitics come from OpenROAD's extraction of a DEF of the layout. The router's own takes no
# resistance for the cut layers, so that long nets read faster than at sign-off: on the top's
# north inputs 14 to 19 ps of setup (runs top_final_10 and top_final_11).
proc extract_layout {spef} {
  set stem [file rootname $spef]
  write_def $stem.extract.def
  if {[catch {
    exec env EXTRACT_DEF=$stem.extract.def EXTRACT_SPEF=$spef \
      openroad -no_splash -exit scripts/extract_def.tcl >& $stem.extract.log
  } message]} {
    error "extract: OpenROAD's extraction stopped ($message), see $stem.extract.log"
  }
  file delete $stem.extract.def
}

# Port delays count from the registers' mean clock arrival, which the constraints work out as
# they are read. Read again on the extracted wires, they give the sign-off's figure: before, the
# top's north inputs counted from an arrival 10 ps early.
proc read_extracted {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
}
