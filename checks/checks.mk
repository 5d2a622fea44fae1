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

.PHONY: checks checks-fail xcheck xcheck-fault scan-shift scan-shift-fails
.PHONY: slvt-share slvt-share-fails utilization utilization-fails

checks: xcheck scan-shift slvt-share utilization

checks-fail: xcheck-fault scan-shift-fails slvt-share-fails utilization-fails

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

# Scan shift through every chain of the stitched netlist, or NETLIST=path
SCAN_NETLIST = $(or $(CHECK_NETLIST),build/flow/stitch/$(CHECK_TOP).v)
SCAN_TRACE_TIMEOUT := 600
SCAN_SHIFT_TIMEOUT := 1800

# The reset synchronizers release asynchronously and are the only flip-flops
# allowed off the chains
SCAN_UNSCANNED := u_core_reset.stage* u_fabric_reset.stage*

# $(call trace_chains,FOLDER,NETLIST,EXPECTED_FAILURE)
trace_chains = $(RUN_CHECK) $(if $(3),--expect-fail "$(3)") $(1)/trace.log "SCAN CHAINS" $(SCAN_TRACE_TIMEOUT) -- \
  python3 checks/scan_chains.py $(2) --top $(CHECK_TOP) --include $(1)/chains.svh \
  $(foreach pattern,$(SCAN_UNSCANNED),--unscanned '$(pattern)')

# $(call shift_chains,FOLDER,NETLIST,EXPECTED_FAILURE)
define shift_chains
printf '%s\n' $(2) $(CELL_MODELS) $(SIM_MODELS) checks/scan_shift_tb.sv > $(1)/files.f
$(RUN_CHECK) $(if $(3),--expect-fail "$(3)") $(1)/shift.log "SCAN SHIFT" $(SCAN_SHIFT_TIMEOUT) -- \
  $(call four_state_sim,$(1)/files.f,scan_shift_tb,$(1)) $(SIM_NETLIST_OPTIONS)
endef

scan-shift: $(CELL_MODELS)
	@echo "== scan chains of $(SCAN_NETLIST)"
	@$(call require,SCAN CHAINS,$(SCAN_NETLIST))
	@rm -rf $(CHECKS)/scan
	@mkdir -p $(CHECKS)/scan
	@$(call trace_chains,$(CHECKS)/scan,$(SCAN_NETLIST))
	@echo "== scan shift of $(SCAN_NETLIST)"
	@$(call shift_chains,$(CHECKS)/scan,$(SCAN_NETLIST))

# The trace must refuse a cut link and a flip-flop without scan, and the shift
# a flip-flop that does not shift
scan-shift-fails: $(CELL_MODELS)
	@$(call require,SCAN CHAINS,$(SCAN_NETLIST))
	@rm -rf $(CHECKS)/scan_cut $(CHECKS)/scan_plain $(CHECKS)/scan_stuck
	@mkdir -p $(CHECKS)/scan_cut $(CHECKS)/scan_plain $(CHECKS)/scan_stuck
	@echo "== scan chains with tests/cases/scan_link_cut.txt, expected to fail"
	@python3 checks/scan_chains.py $(SCAN_NETLIST) --faults tests/cases/scan_link_cut.txt -o $(CHECKS)/scan_cut/$(CHECK_TOP).v
	@$(call trace_chains,$(CHECKS)/scan_cut,$(CHECKS)/scan_cut/$(CHECK_TOP).v,breaks after)
	@echo "== scan chains with tests/cases/scan_flop_unscanned.txt, expected to fail"
	@python3 checks/scan_chains.py $(SCAN_NETLIST) --faults tests/cases/scan_flop_unscanned.txt -o $(CHECKS)/scan_plain/$(CHECK_TOP).v
	@$(call trace_chains,$(CHECKS)/scan_plain,$(CHECKS)/scan_plain/$(CHECK_TOP).v,flip-flops without scan outside the allowed)
	@echo "== scan shift with tests/cases/scan_enable_stuck.txt, expected to fail"
	@python3 checks/scan_chains.py $(SCAN_NETLIST) --faults tests/cases/scan_enable_stuck.txt -o $(CHECKS)/scan_stuck/$(CHECK_TOP).v
	@$(call trace_chains,$(CHECKS)/scan_stuck,$(CHECKS)/scan_stuck/$(CHECK_TOP).v)
	@$(call shift_chains,$(CHECKS)/scan_stuck,$(CHECKS)/scan_stuck/$(CHECK_TOP).v,did not return their pattern)

# SLVT share of the standard cells, from a DEF or a netlist
SLVT_INPUT ?= build/flow/final/$(CHECK_TOP).def
SLVT_LIMIT := 35

# $(call slvt_share,LOG,INPUT,EXPECTED_FAILURE)
slvt_share = $(RUN_CHECK) $(if $(3),--expect-fail "$(3)") $(1) "SLVT SHARE" 300 -- \
  python3 checks/slvt_share.py $(2) --top $(CHECK_TOP) --limit $(SLVT_LIMIT)

slvt-share:
	@echo "== slvt-share of $(SLVT_INPUT)"
	@$(call slvt_share,$(CHECKS)/slvt_share.log,$(SLVT_INPUT))

slvt-share-fails:
	@mkdir -p $(CHECKS)/slvt_fails
	@echo "== slvt-share on tests/cases/slvt_over_def.txt, expected to fail"
	@$(call slvt_share,$(CHECKS)/slvt_fails/over.log,tests/cases/slvt_over_def.txt,SLVT 40.0% of 10 standard cells)
	@echo "== slvt-share on a missing DEF, expected to fail"
	@$(call slvt_share,$(CHECKS)/slvt_fails/missing.log,$(CHECKS)/slvt_fails/missing.def,No such file)
	@echo "== slvt-share on a component without its master, expected to fail"
	@sed 's/^\(    - u_pick_4\) .*/\1 ;/' tests/cases/slvt_over_def.txt > $(CHECKS)/slvt_fails/unparsed.def
	@$(call slvt_share,$(CHECKS)/slvt_fails/unparsed.log,$(CHECKS)/slvt_fails/unparsed.def,unparsed component)

# Standard-cell and SRAM area over the core, from the floorplan's DEF
UTILIZATION_DEF ?= build/flow/floorplan/$(CHECK_TOP).def
UTILIZATION_TARGET := 50
UTILIZATION_TOLERANCE := 1
UTILIZATION_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

# $(call utilization,LOG,DEF,EXPECTED_FAILURE)
utilization = $(RUN_CHECK) $(if $(3),--expect-fail "$(3)") $(1) UTILIZATION 300 -- \
  python3 checks/utilization.py $(2) --lef $(UTILIZATION_LEFS) \
  --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

utilization:
	@echo "== utilization of $(UTILIZATION_DEF)"
	@$(call utilization,$(CHECKS)/utilization.log,$(UTILIZATION_DEF))

utilization-fails:
	@mkdir -p $(CHECKS)/utilization_fails
	@echo "== utilization on tests/cases/utilization_over_def.txt, expected to fail"
	@$(call utilization,$(CHECKS)/utilization_fails/over.log,tests/cases/utilization_over_def.txt,55.0% of the core)
	@echo "== utilization on a missing DEF, expected to fail"
	@$(call utilization,$(CHECKS)/utilization_fails/missing.log,$(CHECKS)/utilization_fails/missing.def,No such file)
	@echo "== utilization on a row without its site, expected to fail"
	@sed 's/^\(ROW ROW_3\) asap7sc7p5t/\1/' tests/cases/utilization_over_def.txt > $(CHECKS)/utilization_fails/unparsed.def
	@$(call utilization,$(CHECKS)/utilization_fails/unparsed.log,$(CHECKS)/utilization_fails/unparsed.def,unparsed row)
