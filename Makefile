# Tomatillo-BM build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

include flow/config.mk
include tools/tools.mk
-include model/murphi/murphi.mk
-include tb/tb.mk
-include tb/unit/unit.mk
-include checks/checks.mk

BUILD := build/flow
CONFIG := signoff/$(DESIGN).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES += $(RTL_EXTRA)
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
STAMP = python3 scripts/stamp.py

export DESIGN THREADS RTL_FILES LIBS_SLOW LIBS_FAST LIBS_TYPICAL SYNTH_DONT_USE DONT_USE_CELLS
export TECH_LEF CELL_LEFS SRAM_LEFS SRAM_MASTERS SETRC TRACKS
export CORE_UTILIZATION B0_UTILIZATION CORE_ASPECT CORE_MARGIN NORTH_KEEPOUT MACRO_CHANNEL MACRO_HALO
export PIN_CEILING_WEST_EAST M7_STRIPS TAP_CELL TAP_DISTANCE SCAN_CHAINS PLACE_DENSITY
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW SRAM_CLOCK_LEAD SRAM_CLOCK_BUFFER HOLD_CELLS SETUP_MARGIN HOLD_MARGIN
export ROUTE_ADJUSTMENTS ROUTE_HOLD_MARGIN ROUTE_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS RCX_RULES

.PHONY: views unit-slack clock-report synth floorplan place cts route eco final gds layout-image density-image signoff
.PHONY: ci-flow equivalence early check-floorplan check-floorplan-fails check-flow-fails ci clean-flow FORCE
FORCE:

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SYNTH_DIR
export SYNTH_SDC := constraints/func.sdc

# A SystemVerilog configuration in RTL_EXTRA, named here, can set a unit's
# parameters for a trial build in a folder of its own (BUILD=...)
SYNTH_CONFIG ?=
export SYNTH_CONFIG

$(BUILD)/synth.sum: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk -- $(SYNTH_DONT_USE) $(LIBS_SLOW) $(SYNTH_CONFIG)

# Synthesis reads a copy of the RTL, which the equivalence check reads too,
# so that both stay on one version while the sources move on.
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(NETLIST): $(BUILD)/synth.sum
	@echo "== synthesis"
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	@start=$$(date +%s); \
	RTL_FILES="$(SYNTH_RTL)" $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/runtime.txt
	@python3 scripts/count_cells.py $@ | tee $(SYNTH_DIR)/cells.txt

synth: $(NETLIST)

# Layout stages, each from the database of the one before
export FLOW_SDC := constraints/func.sdc
export NETLIST
STAGE_COMMON := flow/libraries.tcl flow/open.tcl tools/tools.mk $(SDC_FILES)
stage_db = $(BUILD)/$(1)/$(DESIGN).odb

# $(call stage,NAME,INPUT,FILES,SETTINGS): run flow/NAME.tcl when the content
# of its inputs or the values of its settings change
define stage
$(BUILD)/$(1).sum: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/$(1).tcl $(3) $$(STAGE_COMMON) -- $$(PNR_TOOL) $$(THREADS) $$(LIBS_SLOW) $$(DONT_USE_CELLS) $(4)

$(call stage_db,$(1)): $(BUILD)/$(1).sum
	@echo "== $(1)"
	@mkdir -p $(BUILD)/$(1)
	@start=$$$$(date +%s); \
	STAGE_DIR=$(BUILD)/$(1) INPUT_DB=$(2) $$(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(1).log; echo "$(1) failed, log in $(BUILD)/$(1)/$(1).log"; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt
	@grep -h '^$(1):' $(BUILD)/$(1)/$(1).log || true
endef

$(eval $(call stage,floorplan,$(NETLIST),flow/macro_plan.py,\
  $(CORE_UTILIZATION) $(B0_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(NORTH_KEEPOUT) $(MACRO_CHANNEL) $(MACRO_HALO) $(M7_STRIPS)))
$(eval $(call stage,pins,$(call stage_db,floorplan),flow/pin_plan.py,$(PIN_CEILING_WEST_EAST)))
$(eval $(call stage,grid,$(call stage_db,pins),flow/checks.tcl,$(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO) $(M7_STRIPS)))
$(eval $(call stage,scan,$(call stage_db,grid),,))
$(eval $(call stage,global,$(call stage_db,scan),flow/density.tcl,$(PLACE_DENSITY)))
$(eval $(call stage,stitch,$(call stage_db,global),flow/checks.tcl,$(SCAN_CHAINS)))
$(eval $(call stage,detail,$(call stage_db,stitch),flow/checks.tcl flow/density.tcl,))
$(eval $(call stage,cts,$(call stage_db,detail),flow/chain_order.tcl flow/checks.tcl flow/density.tcl scripts/clock_report.tcl,\
  $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_BUFFER) $(HOLD_CELLS) $(SETUP_MARGIN) $(HOLD_MARGIN)))
$(eval $(call stage,route,$(call stage_db,cts),flow/checks.tcl flow/extracted.tcl flow/route_count.tcl scripts/clock_report.tcl $(RCX_RULES),\
  $(ROUTE_ADJUSTMENTS) $(ROUTE_HOLD_MARGIN) $(ROUTE_SLEW_MARGIN) $(FILL_CELLS) $(HOLD_CELLS) $(SETUP_MARGIN)))
$(eval $(call stage,eco,$(call stage_db,route),flow/checks.tcl flow/extracted.tcl flow/route_count.tcl $(RCX_RULES),\
  $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) $(HOLD_CELLS) $(FILL_CELLS)))
$(eval $(call stage,setup_eco,$(call stage_db,eco),flow/checks.tcl flow/extracted.tcl flow/route_count.tcl $(RCX_RULES),\
  $(ECO_SETUP_MARGIN) $(FILL_CELLS)))
$(eval $(call stage,final,$(call stage_db,setup_eco),flow/checks.tcl flow/extracted.tcl $(RCX_RULES),$(FILL_CELLS) $(TAP_CELL)))

floorplan: $(call stage_db,grid)
ci-flow: $(call stage_db,stitch)
place: $(call stage_db,detail)
cts: $(call stage_db,cts)
route: $(call stage_db,route)
eco: $(call stage_db,eco)

# GDS from the final DEF with the kit's cell layouts. The SRAMs have no
# layout in the kit and stay empty cells.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(call stage_db,final) scripts/gds_merge.py
	@echo "== gds"
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(FINAL_DEF) --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --gds $(CELL_GDS) --empty $(SRAM_MASTERS) -o $@ \
	  2>&1 | grep -v '^Warning' | tee $(BUILD)/final/gds.log

final: $(FINAL_GDS)
gds: $(FINAL_GDS)

include flow/views.mk
include flow/b0.mk
include flow/b1.mk

# Sign-off of every revision: A0, B0 and B1 to GDS, the sign-off command on
# each configuration, the project's own checks on each final netlist and
# layout, B0's checks against A0 and B1's against B0, and the seed regression
# of both RTL versions. Every step runs, and the target fails at the end if
# any failed. The sign-off runs go one after the other, because one run takes
# most of the machine's memory. Each sign-off command has a line of its own,
# so that make -n, which runs the lines that call make, only prints it.
# SIGNOFF_FLAGS passes --record or --release to every run.
SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt
SIGNOFF_FLAGS ?=
B0_CONFIG := signoff/$(DESIGN)_b0.toml
B0_CHECK_DIR := build/checks/b0

.PHONY: signoff-a0 signoff-b0

signoff:
	@rm -f $(SIGNOFF_MISSES)
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory signoff-a0 || true
	$(MAKE) --no-print-directory signoff-b0 || true
	$(MAKE) --no-print-directory signoff-b1 || true
	$(MAKE) --no-print-directory rate-seeds || echo "rate-seeds" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory b1-rate-seeds || echo "b1-rate-seeds" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory b1-same-bank || echo "b1-same-bank" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_MISSES))"; exit 1; fi
	@echo "make signoff: every revision's sign-off and the project's checks passed"

signoff-a0: $(FINAL_GDS)
	@mkdir -p $(BUILD)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || echo "signoff A0" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory xcheck NETLIST=$(FINAL_NETLIST) || echo "xcheck" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST) || echo "scan-shift A0" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory slvt-share || echo "slvt-share A0" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory utilization || echo "utilization A0" >> $(SIGNOFF_MISSES)

signoff-b0: $(B0_FINAL_GDS)
	@mkdir -p $(BUILD)
	signoff run $(B0_CONFIG) $(SIGNOFF_FLAGS) || echo "signoff B0" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(B0_FINAL_NETLIST) CHECKS=$(B0_CHECK_DIR) || echo "scan-shift B0" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory slvt-share SLVT_INPUT=$(B0_FINAL_DEF) CHECKS=$(B0_CHECK_DIR) || echo "slvt-share B0" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory b0-checks || echo "b0-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory b0-equivalence || echo "b0-equivalence" >> $(SIGNOFF_MISSES)

# The README's picture, drawn plainly from the final DEF or from LAYOUT_DEF
LAYOUT_DEF ?= $(FINAL_DEF)
LAYOUT_IMAGE_WIDTH := 600

$(FINAL_DEF): $(call stage_db,final)

layout-image: $(LAYOUT_DEF) scripts/layout_image.py
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(LAYOUT_DEF) --top $(DESIGN) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	  --macros $(SRAM_MASTERS) --width $(LAYOUT_IMAGE_WIDTH) -o doc/layout.png 2>&1 | grep -v '^Warning'

# Placement density over the same layout, kept with the runs
density-image: $(LAYOUT_DEF) scripts/density_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DEF) DENSITY_IMAGE=runs/density.png DENSITY_IMAGE_WIDTH=900 \
	  openroad -no_init -no_splash -exit scripts/density_image.tcl 2>&1 | grep -E '^(density_image|Error|\[ERROR)'

# Equivalence of the last netlist of the CI flow with the RTL
equivalence: $(call stage_db,stitch)
	RTL_FILES="$(SYNTH_RTL)" $(EQUIVALENCE) $(BUILD)/stitch/$(DESIGN).v $(SYNTH_DIR)/stages $(BUILD)/equivalence

# Early sign-off of the constraints and taps on the CI flow's layout
early: $(call stage_db,stitch)
	signoff run $(CONFIG) --early $(BUILD)/stitch/$(DESIGN).def

# Floorplan and scan targets on the CI flow's layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
  --flow flow/global.tcl flow/detail.tcl --limits signoff/$(DESIGN).limits.toml

check-floorplan: $(call stage_db,stitch)
	$(CHECK_FLOORPLAN) $(BUILD)/stitch/$(DESIGN).def

# The check must fail on a layout that breaks the targets
check-floorplan-fails:
	@echo "== check-floorplan on a broken layout, expected to fail"
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) tests/cases/floorplan_bad_def.txt > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan passed a broken layout"; exit 1; fi
	@for finding in 'is turned R180' 'in_tdata\[0\] is on the east edge' 'mem_wdata\[0\] is not on the west half' \
	  'core_clk is on M7' 'M7 blockages 0 of' 'scan chains, not 8' 'takes data from another domain' \
	  'rows reach into an SRAM halo'; do \
	  grep -q "$$finding" $(BUILD)/check_floorplan_bad.log || { cat $(BUILD)/check_floorplan_bad.log; \
	  echo "check-floorplan missed: $$finding"; exit 1; }; done
	@echo "check-floorplan-fails: the broken layout was refused as expected"

# Continuous integration
#
# The sign-off command's function group needs only the sources and takes
# longest, so it starts at once, beside the flow to the stitch stage and the
# checks that need no layout. The steps that read the stitched layout start
# when the flow ends. Every step runs through scripts/ci_step.sh, which keeps
# its log in build/ci and prints it when the step ends, and ci fails at the
# end if any step failed or could not start.
#
# Threads on the 15 cores: the function group's three bench builds, B1's
# bench build and the two mutant bench builds (one after the other) compile
# at -j 4 each in their first minutes, A0's bench of the half-follow step
# compiles at -j 4 once the same-bank step ends, the flow and the equivalence
# check take THREADS (8), and the project's checks CHECK_THREADS (2) each.
CI_DIR := build/ci

# Each step is a target ci-step-NAME below. A further suite, such as the unit
# testbenches, joins as a target of its own and a name in this list.
CI_STEPS := function function-b1 b1-mutants b1-same-bank half-follow flow rtl-checks equivalence early floorplan flow-fails layout-checks unit
CI_STEP = scripts/ci_step.sh $(CI_DIR)

# Nested runs of make take one target at a time, as the checks expect
SUBMAKE = $(MAKE) --no-print-directory -j1

.PHONY: ci-steps $(addprefix ci-step-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) ci-steps || status=$$?; \
	failed=""; missing=""; \
	for step in $(CI_STEPS); do \
	  if [ ! -f $(CI_DIR)/$$step.status ]; then missing="$$missing $$step"; \
	  elif [ "$$(cut -d' ' -f1 $(CI_DIR)/$$step.status)" != 0 ]; then failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - start )) s; failed:$${failed:- none}; not run:$${missing:- none}"; \
	[ $$status -eq 0 ] && [ -z "$$failed$$missing" ]

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# Steps from the sources
ci-step-function:
	@$(CI_STEP) function -- signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# B1's patched sources and its bench, on B1's own configuration
ci-step-function-b1:
	@$(CI_STEP) function-b1 -- $(SUBMAKE) b1-function

.PHONY: b1-function
b1-function: b1-src
	signoff run signoff/$(DESIGN)_b1.toml --only lock,design,bench --out build/signoff/ci_b1

# B1's bench on the two mutants that A0's and B0's sign-off left alive
ci-step-b1-mutants:
	@$(CI_STEP) b1-mutants -- $(SUBMAKE) b1-mutants-fail

# B1's same-bank rates against their listed floors
ci-step-b1-same-bank:
	@$(CI_STEP) b1-same-bank -- $(SUBMAKE) b1-same-bank-fails b1-same-bank

# The half_follow test on both benches against full rate. It starts after the
# same-bank step, which builds B1's bench, so that two steps never build that
# bench at once.
ci-step-half-follow: ci-step-b1-same-bank
	@$(CI_STEP) half-follow -- $(SUBMAKE) half-follow-fails half-follow

ci-step-flow:
	@$(CI_STEP) flow -- $(SUBMAKE) ci-flow

ci-step-rtl-checks:
	@$(CI_STEP) rtl-checks -- $(SUBMAKE) xcheck xcheck-fault slvt-share-fails utilization-fails check-floorplan-fails

ci-step-unit:
	@$(CI_STEP) unit -- $(SUBMAKE) unit-fails unit-mutants-fail unit

# Steps on the stitched layout
ci-step-equivalence: ci-step-flow
	@$(CI_STEP) equivalence -- $(SUBMAKE) equivalence

ci-step-early: ci-step-flow
	@$(CI_STEP) early -- $(SUBMAKE) early

ci-step-floorplan: ci-step-flow
	@$(CI_STEP) floorplan -- $(SUBMAKE) check-floorplan

ci-step-flow-fails: ci-step-flow
	@$(CI_STEP) flow-fails -- $(SUBMAKE) check-flow-fails b0-checks-fail b1-checks-fail

ci-step-layout-checks: ci-step-flow
	@$(CI_STEP) layout-checks -- $(SUBMAKE) scan-shift scan-shift-fails utilization

clean-flow:
	rm -rf $(BUILD)

# A stage must stop on a constraint that names nothing
check-flow-fails: $(call stage_db,global)
	@echo "== stitch with a constraint that names a missing port, expected to fail"
	@mkdir -p $(BUILD)/broken_stitch
	@if STAGE_DIR=$(BUILD)/broken_stitch INPUT_DB=$(call stage_db,global) FLOW_SDC=tests/cases/constraints_missing_port.sdc \
	  $(PNR) flow/stitch.tcl > $(BUILD)/broken_stitch/stitch.log 2>&1; then \
	  echo "the stitch stage passed a constraint that names nothing"; exit 1; fi
	@grep -q 'constraints: .*out_tstrb' $(BUILD)/broken_stitch/stitch.log || { tail -5 $(BUILD)/broken_stitch/stitch.log; \
	  echo "the stitch stage failed for another reason"; exit 1; }
	@echo "check-flow-fails: the missing port stopped the stage as expected"

# Worst placed setup slack into and out of one unit, as UNIT=u_backend.u_bank_scheduler
unit-slack: $(call stage_db,detail)
	@INPUT_DB=$(call stage_db,detail) UNIT=$(UNIT) $(PNR) scripts/unit_slack.tcl 2>&1 | grep -E '^(unit_slack|Error)'

# Clock tree figures of a stage from the tree on, as CLOCK_STAGE=route
CLOCK_STAGE ?= cts
clock-report: $(call stage_db,$(CLOCK_STAGE))
	@REPORT_DIR=$(BUILD)/$(CLOCK_STAGE) INPUT_DB=$(call stage_db,$(CLOCK_STAGE)) $(PNR) scripts/clock_report.tcl 2>&1 \
	  | grep -E '^(clocks|Error)'
	@echo "table in $(BUILD)/$(CLOCK_STAGE)/clocks.rpt"

# B0 outline change
