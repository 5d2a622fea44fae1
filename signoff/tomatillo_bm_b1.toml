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
  '_082412_', '_082777_', '_082778_', '_082779_', '_082780_', '_082781_', '_082782_', '_082783_', '_082784_',
  '_082785_', '_082786_', '_082787_', '_082788_', '_082789_', '_082790_', '_082791_', '_082792_', '_082793_',
  '_082794_', '_082795_', '_082796_', '_082797_', '_082798_', '_082799_', '_082800_', '_082801_', '_082802_',
  '_082803_', '_083066_', '_083067_', '_083068_', '_083069_', '_083070_', '_083071_', '_083072_', '_083073_',
  '_083074_', '_083075_', '_083076_', '_083077_', '_083078_', '_083079_', '_083080_', '_083081_', '_083227_',
  '_083228_', '_083229_', '_083230_', '_083231_', '_083232_', '_083233_', '_083234_', '_086808_', '_093800_',
  '_093801_', '_093802_', '_093803_', '_094482_', '_094778_', '_095844_', '_095893_', '_095894_', '_095895_',
  '_095896_', '_095897_', '_098275_', '_098276_', '_098277_', '_098278_', '_098279_', '_102930_', '_102934_',
  '_102935_', '_102941_', '_102942_', '_102944_', 'b1_clock_buffer_0', 'b1_clock_buffer_1', 'b1_clock_buffer_2',
  'b1_clock_buffer_3', 'clkbuf_leaf_22_core_clk', 'clkbuf_leaf_45_core_clk', 'clkbuf_leaf_4__029048_',
  'clkbuf_leaf_6_core_clk', 'hold17942', 'hold21033', 'hold21034', 'hold21035', 'hold21036', 'hold21037',
  'hold21038', 'hold21039', 'hold21040', 'hold21041', 'hold21042', 'hold21043', 'hold21044', 'hold21045',
  'hold21046', 'hold21047', 'hold21048', 'hold21049', 'hold21050', 'hold23956', 'hold23965', 'hold24003',
  'hold24006', 'hold24007', 'hold24014', 'hold24016', 'hold24021', 'hold24030', 'hold24031', 'hold24041',
  'hold24044', 'hold24045', 'hold24046', 'hold24047', 'hold24050', 'hold24065', 'rebuffer10957', 'rebuffer17130',
  'rebuffer17132', 'rebuffer17133', 'rebuffer17135', 'rebuffer17136', 'rebuffer17138', 'rebuffer17577',
  'rebuffer24339', 'rebuffer3584', 'rebuffer3587', 'rebuffer5017', 'u_ahb_slave.ack_low_seen$_SDFF_PP0_',
  'u_ahb_slave.address_hold\[12\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[2\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[3\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[4\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[5\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[6\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[7\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[8\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[9\]$_DFFE_PP_', 'u_ahb_slave.loaded$_SDFF_PP0_', 'u_ahb_slave.write_hold$_DFFE_PP_',
  'u_backend.u_reorder.u_records.g_entry\[113\].u_gate.u_icg',
  'u_backend.u_reorder.u_records.g_entry\[49\].u_gate.u_icg', 'u_backend.u_write_lane.u_chunk_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[103\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[107\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[11\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[153\].u_gate.u_icg',
  'u_staging.pair_beat\[259\]$_DFF_P_', 'u_staging.pair_beat\[263\]$_DFF_P_', 'u_staging.pair_beat\[266\]$_DFF_P_',
  'u_staging.pair_beat\[268\]$_DFF_P_', 'u_staging.pair_beat\[272\]$_DFF_P_', 'u_staging.pair_beat\[274\]$_DFF_P_',
  'u_staging.pair_beat\[282\]$_DFF_P_', 'u_staging.pair_beat\[288\]$_DFF_P_', 'u_staging.pair_beat\[292\]$_DFF_P_',
  'u_staging.pair_beat\[299\]$_DFF_P_', 'u_staging.pair_beat\[303\]$_DFF_P_', 'u_staging.pair_beat\[313\]$_DFF_P_',
  'u_staging.pair_beat\[315\]$_DFF_P_', 'u_staging.pair_beat\[316\]$_DFF_P_', 'u_staging.pair_beat\[319\]$_DFF_P_',
  'u_staging.pair_beat\[325\]$_DFF_P_', 'u_staging.pair_beat\[329\]$_DFF_P_', 'u_staging.pair_beat\[330\]$_DFF_P_',
  'u_staging.pair_beat\[332\]$_DFF_P_', 'u_staging.pair_beat\[333\]$_DFF_P_', 'u_staging.pair_beat\[335\]$_DFF_P_',
  'u_staging.pair_beat\[336\]$_DFF_P_', 'u_staging.pair_beat\[337\]$_DFF_P_', 'u_staging.pair_beat\[338\]$_DFF_P_',
  'u_staging.pair_beat\[341\]$_DFF_P_', 'u_staging.pair_beat\[344\]$_DFF_P_', 'u_staging.pair_beat\[349\]$_DFF_P_',
  'u_staging.pair_beat\[350\]$_DFF_P_', 'u_staging.pair_beat\[351\]$_DFF_P_', 'u_staging.pair_beat\[358\]$_DFF_P_',
  'u_staging.pair_beat\[360\]$_DFF_P_', 'u_staging.pair_beat\[362\]$_DFF_P_', 'u_staging.pair_beat\[363\]$_DFF_P_',
  'u_staging.pair_beat\[371\]$_DFF_P_', 'u_staging.pair_beat\[376\]$_DFF_P_', 'u_staging.pair_beat\[381\]$_DFF_P_',
  'u_staging.pair_beat\[382\]$_DFF_P_', 'u_staging.pair_beat\[384\]$_DFF_P_', 'u_staging.pair_beat\[392\]$_DFF_P_',
  'u_staging.pair_beat\[395\]$_DFF_P_', 'u_staging.u_low_gate.u_icg'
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
