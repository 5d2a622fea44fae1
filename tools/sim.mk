# Simulator for the project's own checks

CHECK_SIM := poppy

# $(call four_state_sim,FILE_LIST,TOP,INCLUDE_DIR): four-state run from an
# unknown start, one fixed seed
four_state_sim = $(CHECK_SIM) sim --threads $(CHECK_THREADS) --seed 1 --timescale 1ns/1ps \
  -f $(1) --top $(2) $(if $(3),+incdir+$(3))

# Gate netlists run without the cells' timing
SIM_NETLIST_OPTIONS := -nospecify
