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
  '_082373_', '_082386_', '_083288_', '_083289_', '_083366_', '_083367_', '_083368_', '_083369_', '_083370_',
  '_083371_', '_083372_', '_083417_', '_083522_', '_083529_', '_083530_', '_083531_', '_083579_', '_083581_',
  '_083582_', '_083583_', '_083584_', '_083585_', '_083586_', '_096662_', '_096663_', '_096664_', '_098765_',
  '_098910_', '_098911_', '_098912_', '_099349_', '_099421_', '_099422_', '_100893_', '_100894_', '_100895_',
  '_101719_', '_101720_', '_101721_', '_101722_', '_101723_', '_101724_', '_101725_', '_101726_', '_101727_',
  '_104532_', '_105434_', '_105435_', '_105436_', '_106534_', '_106535_', '_106536_', '_106537_', '_106538_',
  '_106539_', '_106540_', '_106541_', '_106542_', '_106543_', '_106544_', '_106545_', '_106546_', '_108461_',
  '_108593_', '_108594_', '_108595_', '_109921_', '_110913_', '_110914_', '_110915_', '_110916_', '_110917_',
  '_110918_', '_110919_', '_110920_', '_110921_', 'b1_clock_buffer_0', 'b1_clock_buffer_1', 'b1_clock_buffer_2',
  'b1_clock_buffer_3', 'b1_clock_buffer_4', 'b1_clock_buffer_5', 'b1_clock_buffer_6', 'b1_clock_buffer_7',
  'b1_clock_buffer_8', 'clkbuf_leaf_0_core_clk', 'clkbuf_leaf_116_core_clk', 'clkbuf_leaf_118_core_clk',
  'clkbuf_leaf_28_core_clk', 'clkbuf_leaf_60_core_clk', 'clkbuf_leaf_70_core_clk', 'clkbuf_leaf_71_core_clk',
  'clkbuf_leaf_76_core_clk', 'hold20365', 'hold20366', 'hold20367', 'hold20368', 'hold20369', 'hold20370',
  'hold20371', 'hold20372', 'hold20373', 'hold21940', 'hold21941', 'hold21942', 'hold21943', 'hold21944',
  'hold21945', 'hold21946', 'hold21947', 'hold21948', 'hold21949', 'hold21950', 'hold21951', 'hold21952',
  'hold21953', 'hold21954', 'hold21955', 'hold21956', 'hold21957', 'hold21959', 'hold21961', 'hold21993',
  'hold21997', 'hold22007', 'hold22023', 'hold22027', 'hold22028', 'hold22045', 'rebuffer11136', 'rebuffer11390',
  'rebuffer22251', 'rebuffer24431', 'rebuffer24432', 'rebuffer3793', 'rebuffer5276',
  'u_ahb_slave.ack_low_seen$_SDFF_PP0_', 'u_ahb_slave.address_hold\[12\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[2\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[3\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[4\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[5\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[6\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[7\]$_DFFE_PP_',
  'u_ahb_slave.address_hold\[8\]$_DFFE_PP_', 'u_ahb_slave.address_hold\[9\]$_DFFE_PP_',
  'u_ahb_slave.loaded$_SDFF_PP0_', 'u_ahb_slave.write_hold$_DFFE_PP_',
  'u_allocator.g_pool\[1\].u_pool.g_bitmap\[1\].g_gated.u_gate.u_icg',
  'u_backend.u_reorder.u_half_even.g_entry\[0\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_even.g_entry\[2\].u_gate.u_icg',
  'u_backend.u_reorder.u_half_odd.g_entry\[0\].u_gate.u_icg', 'u_backend.u_reorder.u_return_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[105\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[107\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[108\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[111\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[144\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[146\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[182\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[183\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[39\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[40\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[41\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[44\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[45\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[47\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[52\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[53\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[64\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[65\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[70\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[71\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[92\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[93\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[94\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[95\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[96\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[97\].u_gate.u_icg',
  'u_queue_acct.u_array.g_queue\[98\].u_gate.u_icg', 'u_queue_acct.u_array.g_queue\[99\].u_gate.u_icg'
]
reason = "B1 is a functional ECO on B0's routed block: the patch removes the cells of the changed cones that nothing else reads and the register that it drops, and adds registers to the fabric clock's tree and scan chain; the clock pin repair upsizes and moves leaf buffers and adds buffers beside them, so their sinks change driver; the repair of the patched paths resizes cells in place"

# B0's own outline, which B1 keeps
[[goal]]
figure = "die_area_um2"
max = 93100

# The patch adds 114 cells (103 copied from the patched netlist and 11
# registers) and changes the pins of 257 nets. Its repair may add as many
# cells again, and the router may move two neighbours of each changed net.
# The clock pin repair adds at most one buffer to each of B0's 10 slow clock
# nets in each of its 3 rounds.
[[goal]]
figure = "cells_added"
max = 258

[[goal]]
figure = "nets_rerouted"
max = 771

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
