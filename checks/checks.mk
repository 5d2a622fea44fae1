# Project checks beside sign-off

include tools/sim.mk

CHECKS := build/checks
CHECK_THREADS ?= 2
CHECK_TOP = $(or $(DESIGN),tomatillo_bm)
RUN_CHECK := checks/run_check.sh
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := $(wildcard sim/models/*.v)

# A netlist named on the command line replaces the RTL in xcheck and the
# flow's stitched netlist in scan-shift
ifeq ($(origin NETLIST),command line)
CHECK_NETLIST := $(NETLIST)
endif

.PHONY: checks checks-fail xcheck xcheck-fault

checks: xcheck

checks-fail: xcheck-fault

# Kit cell models in all three flavours
KIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): checks/kit_cells.py $(SIM_MODELS)
	@echo "== kit cell models"
	@python3 checks/kit_cells.py --kit $(KIT_CELL_DIR) --files $(KIT_CELL_FILES) --skip $(SIM_MODELS) -o $@

# Stop with a verdict when a named input is missing
# $(call require,VERDICT,FILES)
require = for file in $(2); do [ -f "$$file" ] || { echo "missing input $$file"; echo "$(1) FAIL"; exit 1; }; done

# Unknown outputs after reset, on the RTL or on NETLIST=path
XCHECK_DIR = $(CHECKS)/xcheck_$(if $(CHECK_NETLIST),netlist,rtl)
XCHECK_DESIGN = $(if $(CHECK_NETLIST),$(CHECK_NETLIST) $(CELL_MODELS),$(CHECK_RTL))
XCHECK_TIMEOUT := 900

xcheck: $(if $(CHECK_NETLIST),$(CELL_MODELS))
	@echo "== xcheck on $(if $(CHECK_NETLIST),$(CHECK_NETLIST),the RTL)"
	@$(call require,XCHECK,$(XCHECK_DESIGN) $(SIM_MODELS))
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_DESIGN) $(SIM_MODELS) checks/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(RUN_CHECK) $(XCHECK_DIR)/xcheck.log XCHECK $(XCHECK_TIMEOUT) -- \
	  $(call four_state_sim,$(XCHECK_DIR)/files.f,xcheck_tb) $(if $(CHECK_NETLIST),$(SIM_NETLIST_OPTIONS))

# The same run must fail on a copy of the RTL with a control output that
# keeps no reset
XCHECK_FAULT := tests/cases/xcheck_no_reset.patch
XCHECK_FAULT_DIR := $(CHECKS)/xcheck_fault

xcheck-fault:
	@echo "== xcheck on the RTL with $(XCHECK_FAULT), expected to fail"
	@rm -rf $(XCHECK_FAULT_DIR)
	@mkdir -p $(XCHECK_FAULT_DIR)
	@cp --parents $(CHECK_RTL) $(XCHECK_FAULT_DIR)/
	@patch --quiet --forward -p1 -d $(XCHECK_FAULT_DIR) < $(XCHECK_FAULT) \
	  || { echo "xcheck-fault: $(XCHECK_FAULT) no longer applies to the RTL"; exit 1; }
	@printf '%s\n' $(addprefix $(XCHECK_FAULT_DIR)/,$(CHECK_RTL)) $(SIM_MODELS) checks/xcheck_tb.sv \
	  > $(XCHECK_FAULT_DIR)/files.f
	@$(RUN_CHECK) --expect-fail "in_tready unknown" $(XCHECK_FAULT_DIR)/xcheck.log XCHECK $(XCHECK_TIMEOUT) -- \
	  $(call four_state_sim,$(XCHECK_FAULT_DIR)/files.f,xcheck_tb)
