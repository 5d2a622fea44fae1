# Global placement

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/open.tcl

# Spread the cells with timing and routing in view
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source flow/density.tcl

write_db $out/$design.odb
write_def $out/$design.def
