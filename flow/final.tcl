# Final views

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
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
