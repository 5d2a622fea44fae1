# B1: functional ECO on B0's routed block

B1_BUILD := build/b1
B1_SRC := $(B1_BUILD)/src
B1_DESIGN := $(B1_BUILD)/design.json
B1_PATCHES := $(sort $(wildcard eco/*.patch))

# Files of the project that the patched copy holds, so that every target of
# the project runs on it from its own folder
B1_COPY := Makefile design.json rtl tb sim tools flow scripts checks constraints model tests signoff

.PHONY: b1-src b1-sim b1-sim-top b1-unit b1-rate-seeds b1-same-bank b1-same-bank-fails b1-half-follow-bench b1-synth half-follow

# Build the patched copy in a scratch folder, then bring over only the files
# whose content changed, so that its targets are redone only for those. CI
# runs several B1 targets side by side, so each takes a lock on the copy.
b1-src:
	@echo "== b1 sources, $(words $(B1_PATCHES)) patches"
	@mkdir -p $(B1_BUILD) && exec 9> $(B1_BUILD)/src.lock && flock 9; \
	rm -rf $(B1_BUILD)/src.new && mkdir -p $(B1_BUILD)/src.new $(B1_SRC); \
	cp -r $(B1_COPY) $(B1_BUILD)/src.new/; \
	for patch in $(B1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(B1_BUILD)/src.new < $$patch \
	    || { echo "b1-src: $$patch does not apply"; exit 1; }; \
	  echo "b1-src: applied $$patch"; done; \
	rsync -r --checksum --delete --exclude /build $(B1_BUILD)/src.new/ $(B1_SRC)/; \
	rm -rf $(B1_BUILD)/src.new; \
	mkdir -p $(B1_SRC)/build; \
	python3 scripts/b1_design.py $(B1_SRC)/design.json $(B1_SRC) $(B1_DESIGN)

# Targets of the project on the patched copy, each in the copy's own build folder
b1-sim b1-sim-top b1-unit b1-rate-seeds b1-same-bank b1-same-bank-fails b1-half-follow-bench b1-synth: b1-src
	$(MAKE) --no-print-directory -C $(B1_SRC) $(patsubst b1-%,%,$@) THREADS=$(THREADS)

# The half_follow test at every seed on A0's and B0's bench, then on B1's,
# failing at the end if either missed
half-follow:
	@status=0; \
	$(MAKE) --no-print-directory half-follow-bench || status=1; \
	$(MAKE) --no-print-directory b1-half-follow-bench THREADS=$(THREADS) || status=1; \
	exit $$status

# B1's bench must fail on the two mutants that the sign-off's mutant run of
# A0 and B0 left alive, each planted in a copy of the patched sources, as
# MUTANT:RUN:FINDING
B1_MUTANTS := within_limit:credit_limit:to_bank_8_with parity:read_order:reads_past_a_waiting_oldest_issued_in_the_order
.PHONY: b1-mutants-fail

b1-mutants-fail: b1-src
	@for entry in $(B1_MUTANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; finding=$$(echo $${rest#*:} | tr '_' ' '); \
	  copy=$(B1_BUILD)/mutant_$$name; \
	  echo "== B1 bench on the $$name mutant, +test=$$run expected to fail"; \
	  rm -rf $$copy && mkdir -p $$copy && rsync -r --exclude /build $(B1_SRC)/ $$copy/ && mkdir -p $$copy/build; \
	  patch -p1 -s -d $$copy < tests/cases/b1_mutant_$$name.patch || { echo "b1-mutants-fail: the $$name mutant does not apply"; exit 1; }; \
	  $(MAKE) --no-print-directory -C $$copy build/tb/obj/bench > $$copy/build.log 2>&1 \
	    || { tail -20 $$copy/build.log; echo "b1-mutants-fail: the $$name mutant's bench did not build"; exit 1; }; \
	  if $$copy/build/tb/obj/bench +test=$$run +period_ns=$(TB_PERIOD) > $$copy/run.log 2>&1; then \
	    tail -5 $$copy/run.log; echo "b1-mutants-fail: +test=$$run passed on the $$name mutant"; exit 1; fi; \
	  grep -q "$$finding" $$copy/run.log \
	    || { tail -20 $$copy/run.log; echo "b1-mutants-fail: +test=$$run failed on the $$name mutant without '$$finding'"; exit 1; }; \
	  echo "b1-mutants-fail: +test=$$run refused the $$name mutant: $$(grep -m 1 "$$finding" $$copy/run.log)"; \
	done

# Stages of the functional ECO on B0's routed block, each from the database
# of the one before: the patch of the changed cones, the placement of the new
# cells, the reroute with its repairs, then B0's hold ECO and final views
B1_THREADS := 4
include tools/b1.mk

B1_NETLIST := $(B1_SRC)/build/flow/synth/$(DESIGN).v
B0_FINAL_DB := $(call b0_db,final)
B0_FINAL_SPEF := $(B0_BUILD)/final/$(DESIGN).spef
b1_db = $(B1_BUILD)/$(1)/$(DESIGN).odb
# The clock pin repair, where present, with its settings
-include flow/b1_clock.mk
B1_CLOCK_HOOK := $(wildcard flow/b1_clock.tcl)
B1_CLOCK_FILES := $(if $(B1_CLOCK_HOOK),$(B1_CLOCK_HOOK) scripts/clock_report.tcl flow/port_check.tcl)
B1_CLOCK_SETTINGS := $(if $(B1_CLOCK_HOOK),$(B1_CLOCK_SLEW) $(B1_CLOCK_SLEW_ESTIMATED) $(B1_CLOCK_REACH) $(B1_CLOCK_GROUP) \
  $(B1_CLOCK_ROUNDS) $(B1_CLOCK_BUFFER) $(B1_CLOCK_BUFFER_INPUTS) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER))

.PHONY: b1

$(B1_NETLIST): b1-synth ;
$(B0_FINAL_NETLIST) $(B0_FINAL_SPEF) $(B0_FINAL_DEF): $(B0_FINAL_DB) ;

# $(call b1_stage,NAME,SCRIPT,INPUT,FILES,SETTINGS): run SCRIPT on INPUT into
# build/b1/NAME when the content of its inputs or its settings change
define b1_stage
$(B1_BUILD)/$(1).sum: $(3) $(4) FORCE
	@$$(STAMP) $$@ $(3) $(2) $(4) $$(STAGE_COMMON) tools/b1.mk -- $$(PNR_TOOL) $$(B1_THREADS) $$(LIBS_SLOW) $$(DONT_USE_CELLS) $(5)

$(call b1_db,$(1)): $(B1_BUILD)/$(1).sum
	@echo "== b1 $(1)"
	@mkdir -p $(B1_BUILD)/$(1)
	@start=$$$$(date +%s); \
	STAGE_DIR=$(B1_BUILD)/$(1) INPUT_DB=$(3) A0_NETLIST=$(NETLIST) B0_NETLIST=$(B0_FINAL_NETLIST) B1_NETLIST=$(B1_NETLIST) \
	  B0_SPEF=$(B0_FINAL_SPEF) B1_PATCH_DIR=$(B1_BUILD)/patch \
	  $$(B1_PNR) $(2) > $(B1_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -40 $(B1_BUILD)/$(1)/$(1).log; echo "b1 $(1) failed, log in $(B1_BUILD)/$(1)/$(1).log"; exit 1; }; \
	echo "b1 $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(B1_BUILD)/$(1)/runtime.txt
	@grep -h '^\(b1\|b1_patch\|b1_spef\|eco\|final\|route\):' $(B1_BUILD)/$(1)/$(1).log || true
endef

$(eval $(call b1_stage,patch,flow/b1_patch.tcl,$(B0_FINAL_DB),\
  $(NETLIST) $(B1_NETLIST) $(B0_FINAL_NETLIST) flow/b1_patch.py checks/netlist.py,))
$(eval $(call b1_stage,place,flow/b1_place.tcl,$(call b1_db,patch),$(B1_CLOCK_FILES) flow/extracted.tcl $(RCX_RULES),\
  $(B1_CLOCK_SETTINGS)))
$(eval $(call b1_stage,route,flow/b1_route.tcl,$(call b1_db,place),$(B0_FINAL_SPEF) flow/b1_spef.py flow/checks.tcl flow/extracted.tcl flow/route_count.tcl $(RCX_RULES) $(B1_CLOCK_FILES),\
  $(ROUTE_ADJUSTMENTS) $(ROUTE_SLEW_MARGIN) $(FILL_CELLS) $(HOLD_CELLS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ECO_HOLD_OPTIONS) $(B1_CLOCK_SETTINGS)))
$(eval $(call b1_stage,eco,flow/eco.tcl,$(call b1_db,route),flow/checks.tcl flow/extracted.tcl flow/route_count.tcl $(RCX_RULES),\
  $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) $(HOLD_CELLS) $(FILL_CELLS)))
$(eval $(call b1_stage,final,flow/final.tcl,$(call b1_db,eco),flow/checks.tcl flow/extracted.tcl $(RCX_RULES),$(FILL_CELLS) $(TAP_CELL)))

# GDS from B1's final DEF, as for B0
B1_FINAL_DEF := $(B1_BUILD)/final/$(DESIGN).def
B1_FINAL_GDS := $(B1_BUILD)/final/$(DESIGN).gds
B1_FINAL_NETLIST := $(B1_BUILD)/final/$(DESIGN).v

$(B1_FINAL_GDS): $(call b1_db,final) scripts/gds_merge.py
	@echo "== b1 gds"
	$(KLAYOUT_PYTHON) scripts/gds_merge.py $(B1_FINAL_DEF) --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --gds $(CELL_GDS) --empty $(SRAM_MASTERS) -o $@ \
	  2>&1 | grep -v '^Warning' | tee $(B1_BUILD)/final/gds.log

b1: $(B1_FINAL_GDS)

# Equivalence of B1's final netlist with the patched RTL, against the patched
# copy's own synthesis and its copy of the RTL
.PHONY: b1-equivalence

b1-equivalence: $(call b1_db,final)
	RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join("$(B1_SRC)/build/flow/synth/rtl/" + name.split("/")[-1] for name in json.load(open(sys.argv[1]))["files"]))' $(B1_SRC)/design.json)" \
	  THREADS=$(B1_THREADS) $(EQUIVALENCE) $(B1_FINAL_NETLIST) $(B1_SRC)/build/flow/synth/stages $(B1_BUILD)/equivalence

# B1 against B0: every pin where B0 has it, and the sign-off's frozen except
# list equal to the cells of B0 that B1 removes or moves, the flip-flops that
# it adds, and the clock tree cells and sinks that it changes
B1_CHECKS := $(CHECKS)/b1
B1_CONFIG := signoff/$(DESIGN)_b1.toml

.PHONY: b1-checks b1-checks-fail check-b1-pins check-b1-pins-fails check-b1-except b1-except signoff-b1

$(B1_FINAL_DEF) $(B1_FINAL_NETLIST): $(call b1_db,final) ;

# $(call b1_pins,LOG,B0_DEF,B1_DEF,EXPECTED_FAILURE_OPTIONS)
b1_pins = $(RUN_CHECK) $(4) $(1) "B1 PINS" 300 -- python3 checks/b1_pins.py $(2) $(3)

check-b1-pins: $(B0_FINAL_DEF) $(B1_FINAL_DEF)
	@echo "== B1 pins against B0"
	@$(call b1_pins,$(B1_CHECKS)/pins.log,$(B0_FINAL_DEF),$(B1_FINAL_DEF))

# The pin check must refuse the hand-written layout that B0's pin check
# refuses, whose die and pins moved
B1_PINS_FINDINGS := --expect-fail "the die is (0, 0, 4320, 4320)" --expect-fail "mem_b is missing from B1" \
  --expect-fail "west pin in_a is at" --expect-fail "north pin desc_a is at" --expect-fail "south pin mem_a is at"

check-b1-pins-fails:
	@echo "== B1 pins on tests/cases/b0_pins_bad_def.txt, expected to fail"
	@$(call b1_pins,$(B1_CHECKS)/fails/pins.log,$(B0_START_CASE),tests/cases/b0_pins_bad_def.txt,$(B1_PINS_FINDINGS))

B1_EXCEPT = python3 flow/b1_except.py $(B0_FINAL_DEF) $(B1_FINAL_DEF) --netlists $(B0_FINAL_NETLIST) $(B1_FINAL_NETLIST) \
  --top $(DESIGN) -o $(B1_BUILD)/frozen_except.txt

b1-except: $(B0_FINAL_DEF) $(B1_FINAL_DEF) $(B0_FINAL_NETLIST) $(B1_FINAL_NETLIST)
	$(B1_EXCEPT) --toml

check-b1-except: $(B0_FINAL_DEF) $(B1_FINAL_DEF) $(B0_FINAL_NETLIST) $(B1_FINAL_NETLIST)
	@echo "== B1 frozen except list against the layouts"
	@$(RUN_CHECK) $(B1_CHECKS)/except.log "B1 EXCEPT" 300 -- $(B1_EXCEPT) --config $(B1_CONFIG)

# B1 keeps B0's bound on standard-cell area against A0, and every register,
# clock gate and SRAM clock pin within the clock slew limit at TT
.PHONY: check-b1-cell-area check-b1-clock-pins
check-b1-cell-area: $(A0_FINAL_DEF) $(B1_FINAL_DEF)
	@echo "== B1 cell area against A0"
	@$(call b0_cell_area,$(B1_CHECKS)/cell_area.log,$(A0_FINAL_DEF),$(B1_FINAL_DEF))

check-b1-clock-pins: $(call b1_db,final)
	@echo "== B1 clock pins"
	@$(call b1_clock_report,$(call b1_db,final),,$(B1_CHECKS)/clock_pins)

b1-checks: check-b1-pins check-b1-except check-b1-cell-area check-b1-clock-pins

b1-checks-fail: check-b1-pins-fails check-b1-clock-pins-fails

# Sign-off of B1 alone, as for B0: the sign-off command on B1's
# configuration, the scan shift and SLVT share of its final netlist and
# layout, its checks against B0 and its equivalence with the patched RTL
signoff-b1: $(B1_FINAL_GDS)
	@mkdir -p $(BUILD)
	signoff run $(B1_CONFIG) $(SIGNOFF_FLAGS) || echo "signoff B1" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(B1_FINAL_NETLIST) CHECKS=$(B1_CHECKS) || echo "scan-shift B1" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory slvt-share SLVT_INPUT=$(B1_FINAL_DEF) CHECKS=$(B1_CHECKS) || echo "slvt-share B1" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory b1-checks || echo "b1-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory b1-equivalence || echo "b1-equivalence" >> $(SIGNOFF_MISSES)
