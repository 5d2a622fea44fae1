# B1 clock pins

# Slew limit at TT (ps) on the clock pins of registers, clock gates and SRAMs.
# The report lists clock buffer inputs against it too, without judging them.
B1_CLOCK_PIN_LIMIT := 60
export B1_CLOCK_PIN_LIMIT

# Repair on the database in memory. Clock pins are timed at the slowest
# corner loaded, which reads 3 to 25 ps over TT on B0's clock pins over
# 40 ps, the least on long wires. A routed net is extracted and aimed at
# B1_CLOCK_SLEW (ps). A net that the repair or the ECO changed takes the
# placement estimate and the lower B1_CLOCK_SLEW_ESTIMATED, because a net
# so estimated at 55 ps read 68.4 ps once routed. A slow net first takes a
# stronger driver. Once its driver is the strongest, slow pins farther than
# B1_CLOCK_REACH (um) from it count as far, and each round gives each group
# of them a new buffer halfway: of the driver's master on the driver's input
# net beside a buffer, or of B1_CLOCK_BUFFER behind a clock gate. A group
# holds the far pins within B1_CLOCK_GROUP (um) of its farthest one.
B1_CLOCK_SLEW := 55
B1_CLOCK_SLEW_ESTIMATED := 50
B1_CLOCK_REACH := 40
B1_CLOCK_GROUP := 80
# Nets whose only slow pins are buffer inputs inside the tree, which the
# verdict does not judge: upsize, for a stronger driver in place, or none
B1_CLOCK_BUFFER_INPUTS := none
B1_CLOCK_ROUNDS := 3
B1_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
export B1_CLOCK_SLEW B1_CLOCK_SLEW_ESTIMATED B1_CLOCK_REACH B1_CLOCK_GROUP B1_CLOCK_BUFFER_INPUTS B1_CLOCK_ROUNDS B1_CLOCK_BUFFER

# Clock report of a routed database, by default B0's final one
B1_CLOCK_DB ?= $(call b0_db,final)
B1_CLOCK_SPEF ?=
B1_CLOCK_REPORT_DIR ?= build/b1/clock_report
B1_CLOCK_CHECKS := $(CHECKS)/b1_clock

.PHONY: b1-clock-report check-b1-clock-pins-fails

# $(call b1_clock_report,DB,SPEF,FOLDER): the report, with the flow's
# extraction of DB in SPEF, or a new one where SPEF is empty
b1_clock_report = mkdir -p $(3) && $(RUN_CHECK) $(3)/report.log "CLOCK PINS" 1800 -- \
  env INPUT_DB=$(1) REPORT_SPEF=$(2) REPORT_DIR=$(3) A0_FINAL_DEF=$(A0_FINAL_DEF) $(PNR) flow/b1_clock_report.tcl

b1-clock-report:
	@echo "== clock pins of $(B1_CLOCK_DB)"
	@$(call b1_clock_report,$(B1_CLOCK_DB),$(B1_CLOCK_SPEF),$(B1_CLOCK_REPORT_DIR))

# The repair alone on B0's routed block: repair, route again, extract, then
# the clock report on the result. B0's database is taken as it stands, not
# rebuilt, so that the trial compares with the layout that was signed off.
B1_CLOCK_TRIAL := build/b1/clock_trial
B1_CLOCK_TRIAL_DB := $(B1_CLOCK_TRIAL)/$(DESIGN).odb
B1_CLOCK_START := $(call b0_db,final)

.PHONY: b1-clock-trial

$(B1_CLOCK_TRIAL_DB): flow/b1_clock.tcl flow/b1_clock_trial.tcl flow/b1_clock.mk
	@echo "== b1 clock trial on $(B1_CLOCK_START)"
	@$(call require,B1 CLOCK TRIAL,$(B1_CLOCK_START) $(A0_FINAL_DEF))
	@mkdir -p $(B1_CLOCK_TRIAL)
	@start=$$(date +%s); \
	STAGE_DIR=$(B1_CLOCK_TRIAL) INPUT_DB=$(B1_CLOCK_START) $(PNR) flow/b1_clock_trial.tcl > $(B1_CLOCK_TRIAL)/trial.log 2>&1 \
	  || { tail -40 $(B1_CLOCK_TRIAL)/trial.log; echo "b1 clock trial failed, log in $(B1_CLOCK_TRIAL)/trial.log"; exit 1; }; \
	echo "b1 clock trial: $$(( $$(date +%s) - start )) s"
	@grep -h '^\(b1 clock\|clocks\|route\|trial\):' $(B1_CLOCK_TRIAL)/trial.log || true

b1-clock-trial: $(B1_CLOCK_TRIAL_DB)
	@echo "== clock pins of $(B1_CLOCK_TRIAL_DB)"
	@$(call b1_clock_report,$(B1_CLOCK_TRIAL_DB),$(B1_CLOCK_TRIAL)/$(DESIGN).spef,$(B1_CLOCK_TRIAL)/report)

# The verdict must refuse a hand-written pin table with a clock gate over the
# limit, and pass over a buffer input over it
check-b1-clock-pins-fails:
	@echo "== clock pin check on tests/cases/clock_pins_slow_gate_rpt.txt, expected to fail"
	@$(RUN_CHECK) --expect-fail "(gate) on clknet_leaf_4_core_clk, 64.7 ps at TT" --expect-fail "1 register, clock gate and SRAM" \
	  $(B1_CLOCK_CHECKS)/fails/clock_pins.log "CLOCK PINS" 60 -- \
	  tclsh checks/clock_pins_case.tcl tests/cases/clock_pins_slow_gate_rpt.txt $(B1_CLOCK_PIN_LIMIT)

# The project's hold ECO on the trial's result, as B0's flow runs it after
# the outline
B1_CLOCK_TRIAL_ECO := $(B1_CLOCK_TRIAL)/eco

.PHONY: b1-clock-trial-hold

b1-clock-trial-hold:
	@echo "== hold ECO on $(B1_CLOCK_TRIAL_DB)"
	@$(call require,B1 CLOCK TRIAL,$(B1_CLOCK_TRIAL_DB))
	@mkdir -p $(B1_CLOCK_TRIAL_ECO)
	@STAGE_DIR=$(B1_CLOCK_TRIAL_ECO) INPUT_DB=$(B1_CLOCK_TRIAL_DB) $(PNR) flow/eco.tcl > $(B1_CLOCK_TRIAL_ECO)/eco.log 2>&1 \
	  || { tail -40 $(B1_CLOCK_TRIAL_ECO)/eco.log; echo "hold ECO failed, log in $(B1_CLOCK_TRIAL_ECO)/eco.log"; exit 1; }
	@grep -h '^\(eco\|route\):' $(B1_CLOCK_TRIAL_ECO)/eco.log
