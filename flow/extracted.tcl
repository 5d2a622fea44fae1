# Timing on extracted wires

# Extract the routed wires and time on them. An extraction reaches the timer
# only through a SPEF file, and the port budgets count from the mean clock
# arrival on those wires, so the constraints are read again after the SPEF.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {[info exists ::fast_corner] && $::fast_corner} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
