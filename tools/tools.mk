# Tools and their options

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: OpenROAD's Tcl, run by the layout tool
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Pad only the ends that miss the hold ECO's margin. By default laypnr's hold
# repair also keeps slack in hand at ends that meet it, which took 673 delay
# cells for 14 ends in the ECO of the routed block.
ECO_HOLD_OPTIONS := -hold_missed_only
export ECO_HOLD_OPTIONS

# Equivalence
EQUIV_TOOL := eqcheck
REFERENCE = $(SYNTH_TOOL) ref

# Simulation
SIM_TOOL := poppy

# Compiled unit testbenches, built with Verilator's options
SIM_BUILD = $(SIM_TOOL) verilate
EQUIVALENCE := tools/equivalence.sh
