# Parasitics and timing model of one corner

set design $::env(DESIGN)
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(VIEW_THREADS)

# Time one corner alone, because with both corners loaded the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top
set fast_corner_alone [expr {$corner eq "fast"}]
source flow/libraries.tcl
read_db $::env(VIEW_DB)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
puts "views: $corner SPEF written"

# Read the constraints once the wires are known, because the port budgets
# count from the mean clock arrival. Port drivers and loads stay out of the
# model, since a driver on the clock port would be counted into every arc and
# make hold at the top look better.
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "views: $corner timing model written"
