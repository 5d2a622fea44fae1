include = "signoff/tomatillo_bm.limits.toml"
design = "design.json"

# The timing audit asks the timer once for each of the 2,456 ports, about a
# second each at this size, and did not finish in the default hour
patience = 3

# B0's layout, against A0's synthesized netlist, because B0 must be
# equivalent to the A0 RTL
[files]
synth = "build/flow/synth/tomatillo_bm.v"
def = "build/b0/final/tomatillo_bm.def"
gds = "build/b0/final/tomatillo_bm.gds"

# The cut starts from A0's routed block. Ports and logic stay A0's, up to
# repair buffers and sizes, and the pins keep their edges and order. The pins
# themselves and the outline are not held, because the north pins and the
# north edge move.
[frozen]
start = "build/flow/final/tomatillo_bm.def"
keep = ["ports", "logic", "pin_order"]
reason = "B0 cuts a full-width strip off A0's north edge and moves the north pins down with it"

# B0's own outline, 449.71 um by 205.47 um on the A0 of b5685d0 and 451.17 um
# by 206.28 um on that of 087f3bf
[[goal]]
figure = "die_area_um2"
max = 93100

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
reason = "loaded at or before the fabric edge that raises the request and held while it is high, and sampled by the core two or more core cycles after the request's first synchronizer stage over a data path that the constraints bound to one core period"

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
