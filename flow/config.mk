# Flow settings for tomatillo_bm

DESIGN := tomatillo_bm
THREADS ?= 8

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_MASTERS := fakeram7_64x256 fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 \
                fakeram7_128x64 fakeram_256x64 fakeram7_256x34
SRAM_LEFS := $(foreach m,$(SRAM_MASTERS),$(LEF_DIR)/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)

# Liberty by corner, LVT first so that it sets the units
VT_FLAVOURS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SLOW := $(call corner_libs,SS) $(SRAM_LIBS)
LIBS_TYPICAL := $(call corner_libs,TT) $(SRAM_LIBS)
LIBS_FAST := $(call corner_libs,FF) $(SRAM_LIBS)
SETRC := $(PLATFORM_DIR)/setRC.tcl
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells kept out of the netlist. The thin x1p and xp cells crowd the pins,
# DFFHQx4 has no scan twin, and the design has no latch or falling edge.
# FAx1 is barred because its sum output took 250 ps at SS in the free
# engine's counts, where adders built from gates met the period.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* FAx1*

# Synthesis also leaves scan flip-flops and clock gates to the layout
# scripts and to the RTL's own wrappers.
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* ICG*

# Floorplan
CORE_UTILIZATION := 50
CORE_ASPECT := 2.0
CORE_MARGIN := 1.08
# The B0 stepping gives a full-width north strip to the traffic manager, at a
# starting utilization of B0_UTILIZATION. No SRAM may sit in that strip.
NORTH_KEEPOUT := 20
B0_UTILIZATION := 55
MACRO_CHANNEL := 10
MACRO_HALO := 2
PIN_CEILING_WEST_EAST := 195

# Top-level M7 reservation: every third of this many strips is blocked
M7_STRIPS := 15

# Power grid
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# Scan
SCAN_CHAINS := 8

# Placement
PLACE_DENSITY := 0.62

# Clock tree
CTS_BUFFERS := BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
CTS_MAX_SKEW := 30
# Each SRAM clock pin gets a buffer of its own, fed from the tree net that
# leads the registers driving the SRAM by about this much (ps) at FF, where
# the SRAMs' 50 ps input hold binds. The clock lead is about 1.6 times as long at SS.
SRAM_CLOCK_LEAD := 40
SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L

# Timing repair from the clock tree on. The kit's HB delay cells, barred
# elsewhere as thin cells, are freed for hold repair.
HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
SETUP_MARGIN := 10
HOLD_MARGIN := 5

# Routing. The congestion map of the first global route put its hot spots on
# the SRAM pin channels, where M2 and M3 carry the pin access, and over the
# bitmap row, where M6 is the only horizontal layer left above the SRAMs. Pin
# layers keep the most room for detailed routing and the top two the least.
# The SRAM pins are on M4, and the last overflows of the global route sat on
# the west pin edges of the staging SRAMs (x about 61 um). With M3 at 0.3 or
# 0.2 and M4 and M5 at 0.25, one or two edges stayed over capacity there;
# with M4 and M5 at 0.2 the route was clean. The RTL of release 1.3 left one
# vertical edge over there (x 64 um, y 56 um, 22 wires on 21 tracks) over the
# staging SRAMs, where only M5 and M7 run vertically, and more M3 did not
# change its capacity, so M5 gives up 15% of its tracks instead of 20%.
ROUTE_ADJUSTMENTS := M2 0.45 M3 0.25 M4 0.2 M5 0.15 M6-M7 0.1
# Decap cells take most of the fill, so that the rows need about a tenth of
# the instances that the filler cells alone would.
# Sign-off's extraction read hold at FF 12 ps worse and slew at SS up to
# 15 ps over the 320 ps limit, against the flow's own figures on the routed
# block, so the last repair keeps that much in hand.
ROUTE_HOLD_MARGIN := 15
ROUTE_SLEW_MARGIN := 10
# On the layout of 087f3bf the flow's extraction read hold at FF up to 3.5 ps
# better than sign-off did over its thousand worst endpoints. That difference
# is measured on one layout only, so the hold ECO keeps twice it in hand.
ECO_HOLD_MARGIN := 8
# The routed block of release 1.3 read 7.2 ps of setup slack in the
# flow after the hold ECO, and sign-off read -0.6 ps on a port path to
# in_tready that the hold ECO had padded, so a setup ECO after the hold ECO
# repairs every path within this margin.
ECO_SETUP_MARGIN := 15
FILL_CELLS := $(foreach size,x10 x6 x4 x2 x1,$(foreach vt,L R SL,DECAP$(size)_ASAP7_75t_$(vt))) \
              $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
