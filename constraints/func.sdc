# Functional mode

# Core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Hold scan and test off, since both are tied low in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc

# Scan chains
# Chains 0 to 6 hold core flip-flops and chain 7 the fabric ones. The tester
# gets half the period at each end, as in shift mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 588 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 588 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]
