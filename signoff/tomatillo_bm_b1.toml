include = "signoff/tomatillo_bm.limits.toml"
design = "build/b1/design.json"

# The timing audit asks the timer once for each of the 2,456 ports, about a
# second each at this size, and did not finish in the default hour
patience = 3

# B1's layout, against the patched RTL's own synthesized netlist
[files]
synth = "build/b1/src/build/flow/synth/tomatillo_bm.v"
def = "build/b1/final/tomatillo_bm.def"
gds = "build/b1/final/tomatillo_bm.gds"

# The patch starts from B0's routed block, whose ports, pins, outline,
# placement and clock trees it keeps. The except list is written by make
# b1-except, and make check-b1-except holds it to the layouts.
[frozen]
start = "build/b0/final/tomatillo_bm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  '_083786_', '_083986_', '_084407_', '_084408_', '_084409_', '_084410_', '_097296_', '_097359_', '_097360_',
  '_097361_', '_097362_', '_097363_', '_097364_', '_097365_', '_097366_', '_097367_', '_097368_', '_097369_',
  '_097370_', '_097371_', '_097372_', '_097373_', '_097374_', '_097375_', '_097376_', '_097377_', '_097405_',
  '_097406_', '_097407_', '_097408_', '_097409_', '_097410_', '_097411_', '_097412_', '_097413_', '_097414_',
  '_097415_', '_097416_', '_097417_', '_097418_', '_097419_', '_097420_', '_097421_', '_100465_', '_100466_',
  '_102566_', '_102769_', '_102770_', '_102771_', '_102772_', '_102773_', '_102774_', '_102775_', '_102776_',
  '_102777_', '_102778_', '_102779_', '_102780_', '_102781_', '_105390_', '_105391_', '_112188_', '_112189_',
  '_112214_', '_112215_', '_112216_', '_112474_', '_113346_', '_113347_', '_113348_', '_113738_', '_114750_',
  '_114751_', '_115228_', '_120656_', '_124927_', '_127359_', 'b1_clock_buffer_0', 'b1_clock_buffer_1',
  'b1_clock_buffer_10', 'b1_clock_buffer_11', 'b1_clock_buffer_12', 'b1_clock_buffer_13', 'b1_clock_buffer_14',
  'b1_clock_buffer_15', 'b1_clock_buffer_16', 'b1_clock_buffer_17', 'b1_clock_buffer_18', 'b1_clock_buffer_2',
  'b1_clock_buffer_3', 'b1_clock_buffer_4', 'b1_clock_buffer_5', 'b1_clock_buffer_6', 'b1_clock_buffer_7',
  'b1_clock_buffer_8', 'b1_clock_buffer_9', 'clkbuf_leaf_0_core_clk', 'clkbuf_leaf_103_core_clk',
  'clkbuf_leaf_10_core_clk', 'clkbuf_leaf_110_core_clk', 'clkbuf_leaf_112_core_clk', 'clkbuf_leaf_14_core_clk',
  'clkbuf_leaf_15_core_clk', 'clkbuf_leaf_17_core_clk', 'clkbuf_leaf_20_core_clk', 'clkbuf_leaf_32_core_clk',
  'clkbuf_leaf_34_core_clk', 'clkbuf_leaf_35_core_clk', 'clkbuf_leaf_36_core_clk', 'clkbuf_leaf_37_core_clk',
  'clkbuf_leaf_3_core_clk', 'clkbuf_leaf_68_core_clk', 'clkbuf_leaf_8_core_clk', 'clkbuf_leaf_90_core_clk',
  'hold19260', 'hold19261', 'hold19262', 'hold19263', 'hold19264', 'hold19265', 'hold19266', 'hold19267',
  'hold19268', 'hold19269', 'hold19270', 'hold19271', 'hold19272', 'hold19273', 'hold19274', 'hold19275',
  'hold19276', 'hold19277', 'hold19278', 'hold19279', 'hold19280', 'hold20780', 'hold20781', 'hold20782',
  'hold20783', 'hold20784', 'hold20785', 'hold20786', 'hold20788', 'hold20805', 'hold20813', 'hold20818',
  'hold20830', 'hold20834', 'hold20838', 'hold20839', 'hold20873', 'hold20894', 'hold20896', 'hold20906',
  'rebuffer21105', 'rebuffer21106', 'rebuffer21111', 'rebuffer23277', 'rebuffer23278', 'rebuffer24801',
  'rebuffer24802', 'rebuffer24911', 'rebuffer24912', 'rebuffer24913', 'rebuffer24914', 'rebuffer3271',
  'u_ahb_slave.ack_low_seen$_SDFF_PP0_', 'u_ahb_slave.address_hold\[12\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[2\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[3\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[4\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[5\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[6\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[7\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[8\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[9\]$_DFFE_PP_',
  'u_ahb_slave.loaded$_SDFF_PP0_', 'u_ahb_slave.write_hold$_DFFE_PP_',
  'u_allocator.g_pool\[1\].u_pool.g_bitmap\[0\].g_gated.u_gate.u_icg',
  'u_allocator.g_pool\[1\].u_pool.g_bitmap\[1\].g_gated.u_gate.u_icg',
  'u_backend.u_dequeue.g_owner\[6\].u_gate.u_icg', 'u_backend.u_dequeue.g_owner\[7\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_even.g_entry\[0\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_even.g_entry\[3\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_odd.g_entry\[0\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_odd.g_entry\[1\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_odd.g_entry\[2\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[10\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[112\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[117\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[124\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[18\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[19\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[2\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[36\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[37\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[3\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[43\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[44\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[48\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[4\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[52\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[53\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[59\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[6\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[75\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[76\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[82\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[83\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[85\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[8\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[92\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[94\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[98\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[99\].u_gate.u_icg', 'u_backend.u_write_lane.g_job\[18\].u_gate.u_icg',
  'u_backend.u_write_lane.g_job\[30\].u_gate.u_icg', 'u_core_regs.g_counter\[0\].u_counter_gate.u_icg',
  'u_core_regs.g_counter\[4\].u_counter_gate.u_icg', 'u_core_regs.u_capture_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[144\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[184\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[186\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[187\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[192\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[193\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[194\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[195\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[198\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[200\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[204\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[206\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[207\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[228\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[230\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[231\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[236\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[237\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[238\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[239\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[253\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[254\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[6\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[84\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[85\].u_gate.u_icg', 'u_queue_acct.u_delta_gate.u_icg'
]
reason = "B1 is a functional ECO on B0's routed block: the patch removes the cells of the changed cones that nothing else reads and the register that it drops, and adds registers to the fabric clock's tree and scan chain; the clock pin repair upsizes and moves leaf buffers and adds buffers beside them, so their sinks change driver; the repair of the patched paths resizes cells in place"

# B0's own outline, which B1 keeps
[[goal]]
figure = "die_area_um2"
max = 93100

# The patch adds 111 cells (100 copied from the patched netlist and 11
# registers) and changes the pins of 258 nets. Its repair may add as many
# cells again, and the router may move two neighbours of each changed net.
# The clock pin repair adds at most one buffer to each of B0's 9 slow clock
# nets in each of its 3 rounds.
[[goal]]
figure = "cells_added"
max = 249

[[goal]]
figure = "nets_rerouted"
max = 774

# Kit SRAMs with the project's simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["in_tkeep"]
reason = "the length in in_tuser is authoritative, so the byte enables of the ingress stream are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable register field is a queue limit of 19 bits, and unnamed register bits ignore writes"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive while the chains shift"

# AHB-Lite request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.waiting"]
reason = "the request of the four-phase handshake, taken into the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.xfer_ack"]
reason = "the acknowledge of the four-phase handshake, taken into the fabric through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ready"]
reason = "a level that changes only at reset and initialization, taken into the fabric through a two-stage synchronizer"

# AHB-Lite address, data and response
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.xfer_addr", "u_ahb_slave.xfer_write", "u_ahb_slave.xfer_wdata"]
reason = "held from before the request rises until the acknowledge falls, and read by the core only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.xfer_rdata"]
reason = "loaded at or before the core edge that raises the acknowledge and held while it is high, and sampled by the fabric two or more fabric cycles after the acknowledge's first synchronizer stage over a data path that the constraints bound to one core period"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after the first global placement"

# Port budgets in the mode that the limits leave open: functional ports keep
# their functional budgets while the chains shift, and scan ports get half the
# period of each functional clock.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "deq_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.588]
