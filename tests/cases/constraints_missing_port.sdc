# Functional constraints with one port name that the design lacks

source constraints/func.sdc

# Budget a port that does not exist
set_output_delay -clock core_clk -max 470 [get_ports out_tstrb]
