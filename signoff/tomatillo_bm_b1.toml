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
  '_084797_', '_084900_', '_084901_', '_084902_', '_084903_', '_084904_', '_084905_', '_084906_', '_084907_',
  '_084908_', '_084909_', '_084910_', '_084911_', '_084912_', '_084913_', '_084914_', '_084915_', '_084916_',
  '_084917_', '_084918_', '_084919_', '_084920_', '_084921_', '_084922_', '_084923_', '_084924_', '_084925_',
  '_084926_', '_084927_', '_084928_', '_084929_', '_084930_', '_084931_', '_084932_', '_084933_', '_084934_',
  '_084935_', '_084936_', '_084964_', '_084965_', '_084966_', '_084967_', '_084968_', '_088078_', '_098429_',
  '_098533_', '_098597_', '_098598_', '_098599_', '_098600_', '_098601_', '_098602_', '_098603_', '_098604_',
  '_098605_', '_098606_', '_098607_', '_098608_', '_098693_', '_098758_', '_105630_', '_105770_', '_105771_',
  '_105772_', '_106063_', '_106064_', '_106065_', '_106134_', '_106135_', '_106546_', '_106547_', '_106548_',
  '_106620_', '_106621_', '_106623_', '_106624_', '_113150_', '_113151_', '_113854_', '_113855_',
  'b1_clock_buffer_0', 'b1_clock_buffer_1', 'b1_clock_buffer_2', 'b1_clock_buffer_3', 'b1_clock_buffer_4',
  'b1_clock_buffer_5', 'b1_clock_buffer_6', 'clkbuf_leaf_1_core_clk', 'clkbuf_leaf_22_core_clk',
  'clkbuf_leaf_32_core_clk', 'clkbuf_leaf_4_core_clk', 'clkbuf_leaf_57_core_clk', 'clkbuf_leaf_5__028849_',
  'hold19610', 'hold19611', 'hold19612', 'hold19613', 'hold19614', 'hold19615', 'hold19616', 'hold19617',
  'hold19618', 'hold19619', 'hold19620', 'hold19621', 'hold19622', 'hold19623', 'hold19624', 'hold19625',
  'hold19626', 'hold19627', 'hold19628', 'hold19629', 'hold19630', 'hold19631', 'hold19632', 'hold19633',
  'hold21514', 'hold21515', 'hold21516', 'hold21517', 'hold21519', 'hold21534', 'hold21540', 'hold21549',
  'hold21551', 'hold21558', 'hold21564', 'hold21565', 'hold21572', 'hold21577', 'hold21583', 'hold21588',
  'hold21590', 'hold21616', 'hold29707', 'rebuffer21917', 'rebuffer21921', 'rebuffer21922', 'rebuffer21926',
  'rebuffer21927', 'rebuffer21928', 'rebuffer21931', 'rebuffer21932', 'rebuffer2246', 'rebuffer25874',
  'rebuffer3336', 'rebuffer3337', 'rebuffer3356', 'u_ahb_slave.ack_low_seen$_SDFF_PP0_',
  'u_ahb_slave.address_hold\[12\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[2\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[3\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[4\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[5\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[6\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[7\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[8\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[9\]$_DFFE_PP_', 'u_ahb_slave.loaded$_SDFF_PP0_', 'u_ahb_slave.write_hold$_DFFE_PP_',
  'u_backend.u_dequeue.g_owner\[12\].u_gate.u_icg', 'u_backend.u_reorder.u_half_even.g_entry\[0\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_even.g_entry\[2\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_odd.g_entry\[3\].u_gate.u_icg', 'u_backend.u_reorder.u_return_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[113\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[114\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[13\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[163\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[166\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[27\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[7\].u_gate.u_icg', 'u_staging.pair_beat\[194\]$_DFF_P_',
  'u_staging.pair_beat\[256\]$_DFF_P_', 'u_staging.pair_beat\[257\]$_DFF_P_', 'u_staging.pair_beat\[262\]$_DFF_P_',
  'u_staging.pair_beat\[264\]$_DFF_P_', 'u_staging.pair_beat\[269\]$_DFF_P_', 'u_staging.pair_beat\[270\]$_DFF_P_',
  'u_staging.pair_beat\[284\]$_DFF_P_', 'u_staging.pair_beat\[287\]$_DFF_P_', 'u_staging.pair_beat\[289\]$_DFF_P_',
  'u_staging.pair_beat\[291\]$_DFF_P_', 'u_staging.pair_beat\[294\]$_DFF_P_', 'u_staging.pair_beat\[299\]$_DFF_P_',
  'u_staging.pair_beat\[303\]$_DFF_P_', 'u_staging.pair_beat\[310\]$_DFF_P_', 'u_staging.pair_beat\[319\]$_DFF_P_',
  'u_staging.pair_beat\[321\]$_DFF_P_', 'u_staging.pair_beat\[326\]$_DFF_P_', 'u_staging.pair_beat\[328\]$_DFF_P_',
  'u_staging.pair_beat\[332\]$_DFF_P_', 'u_staging.pair_beat\[333\]$_DFF_P_', 'u_staging.pair_beat\[336\]$_DFF_P_',
  'u_staging.pair_beat\[339\]$_DFF_P_', 'u_staging.pair_beat\[341\]$_DFF_P_', 'u_staging.pair_beat\[346\]$_DFF_P_',
  'u_staging.pair_beat\[374\]$_DFF_P_', 'u_staging.pair_beat\[408\]$_DFF_P_', 'u_staging.pair_beat\[411\]$_DFF_P_'
]
reason = "B1 is a functional ECO on B0's routed block: the patch removes the cells of the changed cones that nothing else reads and the register that it drops, and adds registers to the fabric clock's tree and scan chain; the clock pin repair upsizes and moves leaf buffers and adds buffers beside them, so their sinks change driver; the repair of the patched paths resizes cells in place"

# B0's own outline, which B1 keeps
[[goal]]
figure = "die_area_um2"
max = 93100

# The patch adds 117 cells (106 copied from the patched netlist and 11
# registers) and changes the pins of 289 nets. Its repair may add as many
# cells again, and the router may move two neighbours of each changed net.
# The clock pin repair adds at most one buffer to each of B0's 9 slow clock
# nets in each of its 3 rounds.
[[goal]]
figure = "cells_added"
max = 261

[[goal]]
figure = "nets_rerouted"
max = 867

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
