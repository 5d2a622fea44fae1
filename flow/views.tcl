# Hand-off views

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1

# Time one corner alone, because with both corners loaded the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top
if {$corner eq "fast"} {
  set ::env(LIBS_SLOW) $::env(LIBS_FAST)
}

# Leave the port drivers and loads out of the views. A driver on the clock
# port would be counted into every arc and make hold at the top look better.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
source flow/open.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires once, from the slow session
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$design.spef
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: SPEF and LEF written to $out"
} else {
  read_spef $out/$design.spef
}

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "views: timing model of the $corner corner written to $out"
