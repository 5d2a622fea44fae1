# Hand-off constraints on the netlist

set design $::env(DESIGN)
set sdc $::env(CHECK_SDC)
set_thread_count $::env(VIEW_THREADS)

# Read the netlist with the slow libraries
source flow/libraries.tcl
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Any warning while reading means a name that matches nothing
with_output_to_variable sdc_log {
  read_sdc $sdc
}
puts -nonewline $sdc_log
set findings [regexp -all -inline {\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log]
if {[llength $findings]} {
  error "views: $sdc does not read back: [llength $findings] findings, the first [lindex $findings 0]"
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  error "views: $sdc defines no clock"
}
puts "views: $sdc reads back on the netlist with $clocks clocks and no unmatched name"
