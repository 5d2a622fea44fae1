# B0 outline from A0's routed block

B0_BUILD := build/b0

# Cells within this distance (um) of the new north edge are placed again
B0_FREE_BAND := 120
export B0_FREE_BAND

# Global route edges that may stay over capacity, each resolved by the
# detailed router, which must end with no violation. On the A0 of release
# 1.3, with the hold repair padding only the ends that miss, the reroute
# after B0's repair left 22 edges one track over: 9 in a column at x 342 to
# 346 um between y 110 and 145 um, and 13 under the north pins between x
# 249 and 283 um.
B0_OVERFLOW_EDGES := 24
export B0_OVERFLOW_EDGES

# Port registers later than this after the mean clock arrival at SS, by the
# placement's estimate, get stronger clock buffers up B0_PORT_LEVELS levels.
# The aim keeps 18.8 ps of the specification's 58.8 ps in hand for the
# routed wires. Upsizing three levels instead of the leaf alone changed the
# worst port register by less than 1 ps after the leaves were moved up, and
# B0's cell area by 0.03 points.
B0_PORT_AIM := 40
export B0_PORT_AIM
B0_PORT_LEVELS := 1
export B0_PORT_LEVELS

# Slew aimed at on clock pins at the slow corner when the clock trees are
# repaired after the band is placed again (ps)
B0_CLOCK_SLEW := 40
export B0_CLOCK_SLEW

# Leaf drivers whose farthest sink lies farther than this (um, along x and y)
# share their sinks out again by place, or move to them
B0_LEAF_REACH := 30
export B0_LEAF_REACH

# Clock nets with a pin slower than this at the slow corner, on placement
# wires, get a stronger clock gate, a split leaf buffer or a subtree (ps)
B0_CLOCK_SLEW_FAR := 55
export B0_CLOCK_SLEW_FAR

include tools/b0.mk

A0_FINAL_DB := $(call stage_db,final)
A0_FINAL_DEF := $(BUILD)/final/$(DESIGN).def
A0_FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def
b0_db = $(B0_BUILD)/$(1)/$(DESIGN).odb

.PHONY: b0 b0-equivalence b0-checks b0-checks-fail check-b0-utilization check-b0-cell-area check-b0-pins
.PHONY: check-b0-utilization-fails check-b0-cell-area-fails check-b0-pins-fails check-b0-port-registers-fails

# $(call b0_stage,NAME,SCRIPT,INPUT,FILES,SETTINGS): run SCRIPT on INPUT into
# build/b0/NAME when the content of its inputs or its settings change
define b0_stage
$(B0_BUILD)/$(1).sum: $(3) FORCE
	@$$(STAMP) $$@ $(3) $(2) $(4) $$(STAGE_COMMON) tools/b0.mk -- $$(PNR_TOOL) $$(THREADS) $$(LIBS_SLOW) $$(DONT_USE_CELLS) $(5)

$(call b0_db,$(1)): $(B0_BUILD)/$(1).sum
	@echo "== b0 $(1)"
	@mkdir -p $(B0_BUILD)/$(1)
	@start=$$$$(date +%s); \
	STAGE_DIR=$(B0_BUILD)/$(1) INPUT_DB=$(3) A0_FLOORPLAN_DEF=$(A0_FLOORPLAN_DEF) \
	  $$(PNR) $(2) > $(B0_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -40 $(B0_BUILD)/$(1)/$(1).log; echo "b0 $(1) failed, log in $(B0_BUILD)/$(1)/$(1).log"; exit 1; }; \
	echo "b0 $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(B0_BUILD)/$(1)/runtime.txt
	@grep -h '^\(b0\|eco\|final\|route\):' $(B0_BUILD)/$(1)/$(1).log || true
endef

# Outline, repair and route, then A0's hold ECO and final views
$(eval $(call b0_stage,outline,flow/b0.tcl,$(A0_FINAL_DB),\
  $(A0_FLOORPLAN_DEF) flow/b0_plan.py checks/layout.py flow/checks.tcl flow/extracted.tcl flow/route_count.tcl scripts/clock_report.tcl flow/port_check.tcl $(RCX_RULES),\
  $(B0_UTILIZATION) $(TAP_CELL) $(MACRO_HALO) $(B0_FREE_BAND) $(B0_OVERFLOW_EDGES) $(B0_LEAF_REACH) $(B0_PORT_AIM) $(B0_PORT_LEVELS) $(B0_CLOCK_SLEW) $(B0_CLOCK_SLEW_FAR) $(HOLD_MARGIN) $(PLACE_DENSITY) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(ROUTE_ADJUSTMENTS) $(ROUTE_HOLD_MARGIN) $(ROUTE_SLEW_MARGIN) $(FILL_CELLS) $(HOLD_CELLS) $(SETUP_MARGIN) $(ECO_HOLD_OPTIONS) $(B0_SETUP_OPTIONS)))
$(eval $(call b0_stage,eco,flow/eco.tcl,$(call b0_db,outline),flow/checks.tcl flow/extracted.tcl flow/route_count.tcl $(RCX_RULES),\
  $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) $(HOLD_CELLS) $(FILL_CELLS)))
$(eval $(call b0_stage,final,flow/final.tcl,$(call b0_db,eco),flow/checks.tcl flow/extracted.tcl $(RCX_RULES),$(FILL_CELLS) $(TAP_CELL)))

# GDS from B0's final DEF, as for A0
B0_FINAL_DEF := $(B0_BUILD)/final/$(DESIGN).def
B0_FINAL_GDS := $(B0_BUILD)/final/$(DESIGN).gds
B0_FINAL_NETLIST := $(B0_BUILD)/final/$(DESIGN).v

$(B0_FINAL_GDS): $(call b0_db,final) scripts/gds_merge.py
	@echo "== b0 gds"
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(B0_FINAL_DEF) --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --gds $(CELL_GDS) --empty $(SRAM_MASTERS) -o $@ \
	  2>&1 | grep -v '^Warning' | tee $(B0_BUILD)/final/gds.log

b0: $(B0_FINAL_GDS)

# Equivalence of B0's final netlist with the RTL
b0-equivalence: $(call b0_db,final)
	RTL_FILES="$(SYNTH_RTL)" $(EQUIVALENCE) $(B0_FINAL_NETLIST) $(SYNTH_DIR)/stages $(B0_BUILD)/equivalence

# B0 against A0: starting utilization, standard-cell area and pins. The
# utilization takes the cells and SRAMs of A0's floorplan over B0's core. A
# snap to the nearest row leaves it within half a row's share of the target,
# 0.037 points at 55%.
B0_CHECKS := $(CHECKS)/b0
B0_UTILIZATION_TOLERANCE := 0.04
B0_CELL_AREA_LIMIT := 2
B0_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

# $(call b0_utilization,LOG,START,DEF,EXPECTED_FAILURE)
b0_utilization = $(RUN_CHECK) $(if $(4),--expect-fail "$(4)") $(1) UTILIZATION 300 -- \
  python3 checks/utilization.py $(3) --area-from $(2) --lef $(B0_CHECK_LEFS) \
  --target $(B0_UTILIZATION) --tolerance $(B0_UTILIZATION_TOLERANCE)

# $(call b0_cell_area,LOG,A0_DEF,B0_DEF,EXPECTED_FAILURE)
b0_cell_area = $(RUN_CHECK) $(if $(4),--expect-fail "$(4)") $(1) "B0 CELL AREA" 300 -- \
  python3 checks/b0_cell_area.py $(2) $(3) --lef $(B0_CHECK_LEFS) --limit $(B0_CELL_AREA_LIMIT)

# $(call b0_pins,LOG,A0_DEF,B0_DEF,EXPECTED_FAILURE_OPTIONS)
b0_pins = $(RUN_CHECK) $(4) $(1) "B0 PINS" 300 -- python3 checks/b0_pins.py $(2) $(3)

check-b0-utilization:
	@echo "== B0 utilization of $(B0_FINAL_DEF) by A0's floorplan"
	@$(call b0_utilization,$(B0_CHECKS)/utilization.log,$(A0_FLOORPLAN_DEF),$(B0_FINAL_DEF))

check-b0-cell-area:
	@echo "== B0 standard-cell area against A0"
	@$(call b0_cell_area,$(B0_CHECKS)/cell_area.log,$(A0_FINAL_DEF),$(B0_FINAL_DEF))

check-b0-pins:
	@echo "== B0 pins against A0"
	@$(call b0_pins,$(B0_CHECKS)/pins.log,$(A0_FINAL_DEF),$(B0_FINAL_DEF))

b0-checks: check-b0-utilization check-b0-cell-area check-b0-pins

# Each check must refuse its hand-written bad layout
B0_START_CASE := tests/cases/b0_start_def.txt

check-b0-utilization-fails:
	@echo "== B0 utilization on tests/cases/b0_utilization_bad_def.txt, expected to fail"
	@$(call b0_utilization,$(B0_CHECKS)/fails/utilization.log,$(B0_START_CASE),tests/cases/b0_utilization_bad_def.txt,62.50% of the core)

check-b0-cell-area-fails:
	@echo "== B0 cell area on tests/cases/b0_cell_area_bad_def.txt, expected to fail"
	@$(call b0_cell_area,$(B0_CHECKS)/fails/cell_area.log,$(B0_START_CASE),tests/cases/b0_cell_area_bad_def.txt,+2.50% against A0)

B0_PINS_FINDINGS := --expect-fail "west pin in_a is at" --expect-fail "south pin mem_a is at" \
  --expect-fail "mem_b is missing from B0" --expect-fail "north pin 0 is desc_b in B0, desc_a in A0" \
  --expect-fail "north pin desc_c is at"

check-b0-pins-fails:
	@echo "== B0 pins on tests/cases/b0_pins_bad_def.txt, expected to fail"
	@$(call b0_pins,$(B0_CHECKS)/fails/pins.log,$(B0_START_CASE),tests/cases/b0_pins_bad_def.txt,$(B0_PINS_FINDINGS))

# The outline stage's port register check must refuse a clock report whose
# port registers lie beyond the bound
check-b0-port-registers-fails:
	@echo "== B0 port register check on tests/cases/clocks_port_bad_rpt.txt, expected to fail"
	@$(RUN_CHECK) --expect-fail "core_clk at slow 111.2 ps" --expect-fail "core_clk at fast 67.1 ps" \
	  $(B0_CHECKS)/fails/port_registers.log "PORT CHECK" 60 -- \
	  tclsh checks/port_check_case.tcl tests/cases/clocks_port_bad_rpt.txt core_clk 1176 fabric_clk 2000

b0-checks-fail: check-b0-utilization-fails check-b0-cell-area-fails check-b0-pins-fails check-b0-port-registers-fails
