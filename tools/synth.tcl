# Synthesis of the block

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, cells before SRAMs
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(LIBS_SLOW)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register of the RTL under its own name, so that sign-off can pair
# the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and the functional constraints. A configuration named in
# SYNTH_CONFIG binds parameters below the top without touching the RTL.
set rtl_options {}
if {[info exists ::env(SYNTH_CONFIG)] && $::env(SYNTH_CONFIG) ne ""} {
  lappend rtl_options -config $::env(SYNTH_CONFIG)
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Report and write
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$design.v
