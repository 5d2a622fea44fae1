# Final views

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]

# Check the routed block once more before it is written
set cells_legal 1
source flow/checks.tcl
check_placement -verbose

# Write the database, the DEF that sign-off and the GDS read, and the netlist
# without fill and taps for the project's own simulations
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [get_lib_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)]] $out/$design.v
write_sdc $out/$design.sdc
puts "final: views written to $out"

# Time both corners on extracted wires
time_extracted $out/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 1
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts "final: [string trim $setup] ps, [string trim $hold] ps"
