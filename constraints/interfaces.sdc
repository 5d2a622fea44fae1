# Port environment and interfaces

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so the SRAMs take twice the derate of the
# library cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x256 */fakeram7_2048x39 */fakeram7_128x64 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Ingress stream
set_input_delay {*}$core_outside -max 530 [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tuser[*] in_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tuser[*] in_tvalid}]
set_output_delay {*}$core_outside -max 530 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# Egress stream
set_output_delay {*}$core_outside -max 470 [get_ports {out_tdata[*] out_tkeep[*] out_tlast out_tuser[*] out_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_tdata[*] out_tkeep[*] out_tlast out_tuser[*] out_tvalid}]
set_input_delay {*}$core_outside -max 470 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# Dequeue requests
set_input_delay {*}$core_outside -max 470 [get_ports {deq_data[*] deq_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {deq_data[*] deq_valid}]
set_output_delay {*}$core_outside -max 470 [get_ports deq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports deq_ready]

# Descriptors
set_output_delay {*}$core_outside -max 470 [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$core_outside -max 470 [get_ports desc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_ready]

# Memory commands and data
set memory_outputs [get_ports {mem_wr_* mem_rd_* mem_wdata[*] mem_wvalid mem_wlast}]
set memory_inputs [get_ports {mem_credit[*] mem_rdata[*] mem_rvalid mem_rlast mem_rtag[*]}]
set_output_delay {*}$core_outside -max 590 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs
set_input_delay {*}$core_outside -max 590 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs

# AHB-Lite configuration port
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Clock domain crossings
# Core and fabric clocks are asynchronous. Every signal between them passes a
# synchronizer or is held stable by one, so each path gets one core period of
# data delay whatever the tree adds, and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Reset inputs
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer in its own domain, so the port is bounded like a crossing
# and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
