# Tools and their options

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: OpenROAD's Tcl, run by the layout tool
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Equivalence
EQUIV_TOOL := eqcheck
REFERENCE = $(SYNTH_TOOL) ref

# Simulation
SIM_TOOL := poppy

# Compiled unit testbenches, built with Verilator's options
SIM_BUILD = $(SIM_TOOL) verilate
EQUIVALENCE := tools/equivalence.sh
