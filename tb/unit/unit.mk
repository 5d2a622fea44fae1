# Unit testbenches

UNIT_DIR := build/unit
UNIT_THREADS := 4
UNIT_TIMEOUT := 600
UNIT_MODELS := $(wildcard sim/models/*.v)
UNIT_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1

# RTL of a unit with the units below it
UNIT_GATE := rtl/bm_clock_gate.sv
UNIT_STAGING := rtl/bm_staging.sv rtl/bm_sram_staging.sv $(UNIT_GATE)
UNIT_QUEUE_ACCT := rtl/bm_queue_acct.sv rtl/bm_headroom_array.sv rtl/bm_headroom_read.sv \
  rtl/bm_segmenter.sv $(UNIT_GATE)
UNIT_SCHEDULER := rtl/bm_bank_scheduler.sv rtl/bm_bank_mapper.sv $(UNIT_GATE)
UNIT_WRITE_LANE := rtl/bm_write_lane.sv rtl/bm_bank_mapper.sv $(UNIT_GATE)
UNIT_READ_FIFO := rtl/bm_read_fifo.sv rtl/bm_sram_command.sv $(UNIT_GATE)
UNIT_REORDER := rtl/bm_reorder.sv rtl/bm_egress.sv rtl/bm_reorder_half.sv rtl/bm_reorder_records.sv \
  rtl/bm_sram_reorder.sv $(UNIT_GATE)
UNIT_ALLOCATOR := rtl/bm_allocator.sv rtl/bm_alloc_pool.sv rtl/bm_block_lists.sv rtl/bm_free_engine.sv \
  rtl/bm_find_first.sv rtl/bm_group_count.sv rtl/bm_sram_bitmap.sv rtl/bm_sram_block_desc.sv \
  rtl/bm_sram_block_state.sv $(UNIT_GATE)
UNIT_CORE_REGS := rtl/bm_core_regs.sv rtl/bm_sram_queue.sv rtl/bm_sync.sv rtl/bm_reset_sync.sv $(UNIT_GATE)

# Sources of each build besides its bench and the SRAM and cell models
UNIT_FILES_bm_ahb_slave_tb := rtl/bm_ahb_slave.sv $(UNIT_CORE_REGS)
UNIT_FILES_bm_allocator_tb := $(UNIT_ALLOCATOR)
UNIT_FILES_bm_backend_tb := rtl/bm_backend.sv rtl/bm_bank_credit.sv rtl/bm_dequeue.sv $(UNIT_SCHEDULER) \
  $(UNIT_READ_FIFO) $(UNIT_WRITE_LANE) $(UNIT_REORDER) $(UNIT_STAGING)
UNIT_FILES_bm_bank_credit_tb := rtl/bm_bank_credit.sv
UNIT_FILES_bm_bank_mapper_tb := rtl/bm_bank_mapper.sv
UNIT_FILES_bm_bank_scheduler_tb := rtl/bm_bank_credit.sv $(UNIT_SCHEDULER)
UNIT_FILES_bm_core_regs_tb := $(UNIT_CORE_REGS)
UNIT_FILES_bm_dequeue_tb := rtl/bm_dequeue.sv $(UNIT_GATE)
UNIT_FILES_bm_desc_out_tb := rtl/bm_desc_out.sv $(UNIT_GATE)
UNIT_FILES_bm_front_tb := rtl/bm_ingress.sv rtl/bm_desc_out.sv $(UNIT_QUEUE_ACCT)
UNIT_FILES_bm_ingress_tb := rtl/bm_ingress.sv
UNIT_FILES_bm_queue_acct_tb := $(UNIT_QUEUE_ACCT)
UNIT_FILES_bm_read_fifo_tb := $(UNIT_READ_FIFO)
UNIT_FILES_bm_reorder_tb := $(UNIT_REORDER)
UNIT_FILES_bm_segmenter_tb := rtl/bm_segmenter.sv
UNIT_FILES_bm_staging_tb := $(UNIT_STAGING)
UNIT_FILES_bm_write_lane_tb := rtl/bm_bank_credit.sv $(UNIT_WRITE_LANE) $(UNIT_STAGING)

# The scheduler bench at each accepted window size
UNIT_WINDOWS := 8 16 32
$(foreach window,$(UNIT_WINDOWS),\
  $(eval UNIT_BENCH_bm_bank_scheduler_window$(window) := tb/unit/bm_bank_scheduler_tb.sv)\
  $(eval UNIT_TOP_bm_bank_scheduler_window$(window) := bm_bank_scheduler_tb)\
  $(eval UNIT_FILES_bm_bank_scheduler_window$(window) := $(UNIT_FILES_bm_bank_scheduler_tb))\
  $(eval UNIT_BUILD_OPTIONS_bm_bank_scheduler_window$(window) := -GWINDOW=$(window)))

# The pool bench for each pool, with its own width and slots
UNIT_POOLS := 0 1 2 3
$(foreach pool,$(UNIT_POOLS),\
  $(eval UNIT_BENCH_bm_alloc_pool_pool$(pool) := tb/unit/bm_alloc_pool_tb.sv)\
  $(eval UNIT_TOP_bm_alloc_pool_pool$(pool) := bm_alloc_pool_tb)\
  $(eval UNIT_FILES_bm_alloc_pool_pool$(pool) := rtl/bm_alloc_pool.sv rtl/bm_find_first.sv $(UNIT_GATE))\
  $(eval UNIT_BUILD_OPTIONS_bm_alloc_pool_pool$(pool) := -GPOOL=$(pool)))

# Runs as BUILD, BUILD:NAME or BUILD:NAME:PLUSARGS, with commas between
# plusargs. The reorder runs by name return bursts out of command order
# across banks, empty_list runs each allocator pool on an empty list, and
# refill_search has each pool search for a block beside the others.
# The register runs cover the crossing at the constraints' bound of one core
# period, an acknowledge beyond it and other clock ratios.
UNIT_RUNS := bm_segmenter_tb bm_bank_mapper_tb bm_ingress_tb bm_staging_tb bm_queue_acct_tb \
  bm_desc_out_tb bm_front_tb bm_allocator_tb $(addprefix bm_alloc_pool_pool,$(UNIT_POOLS)) bm_bank_credit_tb \
  $(addprefix bm_bank_scheduler_window,$(UNIT_WINDOWS)) \
  bm_write_lane_tb bm_read_fifo_tb bm_dequeue_tb bm_reorder_tb bm_backend_tb \
  bm_reorder_tb:parity_run:+test=parity_run \
  bm_reorder_tb:bank_order_seed1:+test=bank_order,+seed=1 \
  bm_reorder_tb:bank_order_seed2:+test=bank_order,+seed=2 \
  bm_reorder_tb:bank_order_seed3:+test=bank_order,+seed=3 \
  bm_allocator_tb:empty_list:+test=empty_list \
  bm_allocator_tb:refill_search:+test=refill_search \
  bm_core_regs_tb:seed1:+seed=1 \
  bm_core_regs_tb:seed2:+seed=2 \
  bm_ahb_slave_tb:nominal:+seed=1 \
  bm_ahb_slave_tb:nominal_seed2:+seed=2 \
  bm_ahb_slave_tb:crossing_bound:+request_ps=1176,+ack_ps=1176,+data_ps=1176 \
  bm_ahb_slave_tb:request_late:+request_ps=1176 \
  bm_ahb_slave_tb:data_late:+data_ps=1176 \
  bm_ahb_slave_tb:ack_late:+ack_ps=1176 \
  bm_ahb_slave_tb:ack_margin:+ack_ps=3000 \
  bm_ahb_slave_tb:fabric_fast:+fabric_ps=800 \
  bm_ahb_slave_tb:fabric_faster_than_core:+fabric_ps=400 \
  bm_ahb_slave_tb:fabric_slow:+fabric_ps=5000 \
  bm_ahb_slave_tb:core_slow:+core_ps=2400

# Fields of a run
unit_comma := ,
unit_field = $(word $(2),$(subst :, ,$(1)))
unit_build_of = $(call unit_field,$(1),1)
unit_name_of = $(or $(call unit_field,$(1),2),run)
unit_args_of = $(subst $(unit_comma), ,$(call unit_field,$(1),3))
unit_label_of = $(call unit_build_of,$(1))$(if $(call unit_field,$(1),2), $(call unit_field,$(1),2))
unit_top = $(or $(UNIT_TOP_$(1)),$(1))
unit_bench = $(or $(UNIT_BENCH_$(1)),tb/unit/$(call unit_top,$(1)).sv)
unit_binary = $(UNIT_DIR)/$(1)/obj/V$(call unit_top,$(1))
unit_verdict = $(UNIT_DIR)/$(call unit_build_of,$(1))/$(call unit_name_of,$(1)).verdict

# $(call unit_build,BUILD): compile one bench in its own folder. The binary
# is touched after each build, because the compiler leaves it alone when the
# generated code does not change.
define unit_build
$(call unit_binary,$(1)): $(call unit_bench,$(1)) $(UNIT_FILES_$(1)) $(UNIT_MODELS) tb/unit/unit.mk tools/tools.mk
	@echo "== build $(1)"
	@mkdir -p $(UNIT_DIR)/$(1)
	@$$(SIM_BUILD) $(UNIT_OPTIONS) $(UNIT_BUILD_OPTIONS_$(1)) --top-module $(call unit_top,$(1)) \
	  -Mdir $(UNIT_DIR)/$(1)/obj $(call unit_bench,$(1)) $(sort $(UNIT_FILES_$(1))) $(UNIT_MODELS) \
	  > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(UNIT_DIR)/$(1)/build.log; echo "FAIL  $(1) does not build"; exit 1; }
	@touch $$@
endef

# $(call unit_run,RUN): run one build with its plusargs, always
define unit_run
$(call unit_verdict,$(1)): $(call unit_binary,$(call unit_build_of,$(1))) FORCE
	@tb/unit/run_bench.sh $(UNIT_TIMEOUT) $(UNIT_DIR)/$(call unit_build_of,$(1))/$(call unit_name_of,$(1)) \
	  "$(call unit_label_of,$(1))" -- $(call unit_binary,$(call unit_build_of,$(1))) $(call unit_args_of,$(1))
endef

# Bad benches for unit-fails: one prints no verdict, one does not compile
UNIT_BENCH_unit_no_verdict_tb := tests/cases/unit_no_verdict_tb.sv
UNIT_BENCH_unit_no_build_tb := tests/cases/unit_no_build_tb.sv
UNIT_BAD_RUNS := unit_no_verdict_tb unit_no_build_tb

UNIT_ALL_RUNS := $(sort $(UNIT_RUNS) $(UNIT_BAD_RUNS))
$(foreach build,$(sort $(foreach run,$(UNIT_ALL_RUNS),$(call unit_build_of,$(run)))),\
  $(eval $(call unit_build,$(build))))
$(foreach run,$(UNIT_ALL_RUNS),$(eval $(call unit_run,$(run))))

.PHONY: unit unit-fails

# Runs that fail and stay in as listed misses (signoff/pending, key unit).
# ack_margin delays the core's acknowledge by 3 ns, past the crossing's
# bound of one core period that sign-off holds the layout to. A listed run
# that passes fails the target, so that the list is kept true.
UNIT_LISTED_MISSES := bm_ahb_slave_tb/ack_margin

# Build and run every bench, UNIT_THREADS at a time, then list the misses.
# A run without a verdict file did not build or did not finish.
unit:
	@echo "== unit testbenches, $(words $(UNIT_RUNS)) runs on $(UNIT_THREADS) threads"
	@start=$$(date +%s); \
	rm -f $(foreach run,$(UNIT_RUNS),$(call unit_verdict,$(run))); \
	$(MAKE) --no-print-directory -k -j $(UNIT_THREADS) $(foreach run,$(UNIT_RUNS),$(call unit_verdict,$(run))) \
	  2>&1 | grep --line-buffered -v -E '^make(\[[0-9]+\])?: (\*\*\*|Target)' || true; \
	failed=0; listed=0; \
	for run in $(foreach run,$(UNIT_RUNS),$(call unit_build_of,$(run))/$(call unit_name_of,$(run))); do \
	  if [ ! -f $(UNIT_DIR)/$$run.verdict ]; then \
	    echo "FAIL  $$run: no verdict, the bench did not build or run"; failed=$$((failed + 1)); \
	  elif echo " $(UNIT_LISTED_MISSES) " | grep -q " $$run "; then \
	    if grep -q '^pass ' $(UNIT_DIR)/$$run.verdict; then \
	      echo "FAIL  $$run passes but is listed as a miss"; failed=$$((failed + 1)); \
	    else \
	      echo "MISS  $$(cut -d' ' -f2- $(UNIT_DIR)/$$run.verdict) (listed)"; listed=$$((listed + 1)); \
	    fi; \
	  elif ! grep -q '^pass ' $(UNIT_DIR)/$$run.verdict; then \
	    echo "FAIL  $$(cut -d' ' -f2- $(UNIT_DIR)/$$run.verdict)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit: $$failed of $(words $(UNIT_RUNS)) runs failed, $$listed listed misses, $$(( $$(date +%s) - start )) s in all"; \
	[ $$failed -eq 0 ]

# The runner must refuse a bench without a PASS line and one that does not build
unit-fails:
	@echo "== unit on tests/cases/unit_no_verdict_tb.sv and unit_no_build_tb.sv, expected to fail"
	@mkdir -p $(UNIT_DIR)
	@if $(MAKE) --no-print-directory unit UNIT_RUNS="$(UNIT_BAD_RUNS)" > $(UNIT_DIR)/unit_fails.log 2>&1; then \
	  cat $(UNIT_DIR)/unit_fails.log; echo "unit passed the bad benches"; exit 1; fi
	@for finding in 'FAIL  unit_no_verdict_tb .* no PASS line' 'FAIL  unit_no_build_tb does not build' \
	  'unit_no_build_tb/run: no verdict' 'unit: 2 of 2 runs failed'; do \
	  grep -q -E "$$finding" $(UNIT_DIR)/unit_fails.log || { cat $(UNIT_DIR)/unit_fails.log; \
	  echo "unit-fails missed: $$finding"; exit 1; }; done
	@echo "unit-fails: both bad benches were refused as expected"

# Unit runs that must fail on the mutants that the sign-off mutant runs left
# alive, and on the allocator's old retire rule, each planted in a copy of the
# sources from its patch in tests/cases
UNIT_MUTANTS := within_minus_2_2 within_limit wlast_reset free_clear search_order held_retire held_next buffer_index
UNIT_MUTANT_RUN_within_minus_2_2 := bm_bank_scheduler_window8
UNIT_MUTANT_FINDING_within_minus_2_2 := expected the second read of bank 3 to wait
UNIT_MUTANT_RUN_within_limit := bm_bank_credit_tb
UNIT_MUTANT_FINDING_within_limit := bank 8 refuses a read
UNIT_MUTANT_RUN_wlast_reset := bm_write_lane_tb
UNIT_MUTANT_FINDING_wlast_reset := mem_wlast high without a data beat
UNIT_MUTANT_RUN_free_clear := bm_allocator_tb
UNIT_MUTANT_FINDING_free_clear := TEST one_word FAIL
UNIT_MUTANT_RUN_search_order := bm_allocator_tb
UNIT_MUTANT_FINDING_search_order := TEST random FAIL
UNIT_MUTANT_RUN_held_retire := bm_alloc_pool_pool0
UNIT_MUTANT_FINDING_held_retire := TEST refill_fastest FAIL
UNIT_MUTANT_RUN_held_next := bm_alloc_pool_pool0
UNIT_MUTANT_FINDING_held_next := TEST next_retire_free FAIL
UNIT_MUTANT_RUN_buffer_index := bm_allocator_tb
UNIT_MUTANT_FINDING_buffer_index := TEST free_buffer FAIL
UNIT_MUTANT_COPY := Makefile design.json rtl tb sim tools flow scripts checks constraints model tests signoff

# $(call unit_mutant,NAME): plant one mutant and expect its run to fail
define unit_mutant
	@echo "== $(UNIT_MUTANT_RUN_$(1)) on the $(1) mutant, expected to fail"
	@rm -rf $(UNIT_DIR)/mutant_$(1) && mkdir -p $(UNIT_DIR)/mutant_$(1)/build
	@cp -r $(UNIT_MUTANT_COPY) $(UNIT_DIR)/mutant_$(1)/
	@patch -p1 -s -d $(UNIT_DIR)/mutant_$(1) < tests/cases/a0_mutant_$(1).patch \
	  || { echo "unit-mutants-fail: the $(1) mutant does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory -C $(UNIT_DIR)/mutant_$(1) unit UNIT_RUNS=$(UNIT_MUTANT_RUN_$(1)) \
	  UNIT_THREADS=$(UNIT_THREADS) > $(UNIT_DIR)/mutant_$(1)/unit.log 2>&1; then \
	  cat $(UNIT_DIR)/mutant_$(1)/unit.log; echo "unit-mutants-fail: $(UNIT_MUTANT_RUN_$(1)) passed on the $(1) mutant"; exit 1; fi
	@grep -q "$(UNIT_MUTANT_FINDING_$(1))" $(UNIT_DIR)/mutant_$(1)/unit.log || { cat $(UNIT_DIR)/mutant_$(1)/unit.log; \
	  echo "unit-mutants-fail: $(UNIT_MUTANT_RUN_$(1)) failed on the $(1) mutant without '$(UNIT_MUTANT_FINDING_$(1))'"; exit 1; }
	@echo "unit-mutants-fail: $(UNIT_MUTANT_RUN_$(1)) refused the $(1) mutant: $$(grep -m 1 -o '$(UNIT_MUTANT_FINDING_$(1)).*' $(UNIT_DIR)/mutant_$(1)/unit.log)"

endef

.PHONY: unit-mutants-fail

unit-mutants-fail:
	$(foreach mutant,$(UNIT_MUTANTS),$(call unit_mutant,$(mutant)))
