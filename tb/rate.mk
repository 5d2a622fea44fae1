# Sustained rate over a seed list

RATE_SEEDS := tests/cases/rate_seeds.txt
RATE_JOBS := 4
RATE_TIMEOUT := 300
RATE_SCRIPT := tb/rate_seeds.py

.PHONY: rate-seeds rate-seeds-fails

# Build a bench of its own for BANK_WINDOW=N, from a copy of the RTL with
# that window default, so that the sources stay untouched
ifneq ($(BANK_WINDOW),)
ifeq ($(shell echo '$(BANK_WINDOW)' | grep -E '^[0-9]+$$'),)
$(error BANK_WINDOW must be a whole number, not $(BANK_WINDOW))
endif
WINDOW_DIR := build/tb_window_$(BANK_WINDOW)
WINDOW_RTL := $(addprefix $(WINDOW_DIR)/rtl/,$(notdir $(TB_RTL)))
BENCH ?= $(WINDOW_DIR)/obj/bench
RATE_DIR := $(WINDOW_DIR)/rate

# Copy each RTL file and set the window default where it is declared
$(WINDOW_DIR)/rtl/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	@sed -E 's/(parameter int BANK_WINDOW = )[0-9]+/\1$(BANK_WINDOW)/' $< > $@
	@if grep -q 'parameter int BANK_WINDOW' $<; then \
	  grep -q 'parameter int BANK_WINDOW = $(BANK_WINDOW)$$' $@ || { rm -f $@; echo "BANK_WINDOW not set in $@"; exit 1; }; \
	  echo "$@: BANK_WINDOW = $(BANK_WINDOW)"; fi

# Build through the testbench rule, pointed at the copy
ifneq ($(TB_DIR),$(WINDOW_DIR))
$(WINDOW_DIR)/obj/bench: $(WINDOW_RTL) $(TB_MODELS) $(TB_FILES) tb/tb.mk tb/rate.mk design.json
	@$(MAKE) --no-print-directory TB_DIR=$(WINDOW_DIR) TB_RTL="$(WINDOW_RTL)" $@
endif
else
BENCH ?= $(TB_BENCH)
RATE_DIR := build/rate
endif

rate-seeds: $(BENCH)
	@echo "== rate-seeds, $(BENCH)$(if $(BANK_WINDOW), with BANK_WINDOW $(BANK_WINDOW))"
	python3 $(RATE_SCRIPT) --bench $(BENCH) --seeds $(RATE_SEEDS) --jobs $(RATE_JOBS) \
	  --timeout $(RATE_TIMEOUT) --period $(TB_PERIOD) --out $(RATE_DIR)

# Check that the regression refuses a stand-in bench with each kind of miss
RATE_BAD_BENCH := tests/cases/rate_bench_bad.sh
RATE_BAD_DIR := build/rate_bad

rate-seeds-fails:
	@echo "== rate-seeds on $(RATE_BAD_BENCH), expected to fail"
	@rm -rf $(RATE_BAD_DIR)
	@if python3 $(RATE_SCRIPT) --bench $(RATE_BAD_BENCH) --seeds $(RATE_SEEDS) --jobs $(RATE_JOBS) \
	  --timeout 5 --period $(TB_PERIOD) --out $(RATE_BAD_DIR) > $(RATE_BAD_DIR).log 2>&1; then \
	  cat $(RATE_BAD_DIR).log; echo "rate-seeds passed a bad bench"; exit 1; fi
	@for verdict in '^ *1 .* pass$$' '^ *2 .* FAIL: mixed egress 985$$' '^ *3 .* FAIL: drain egress 998$$' \
	  '^ *4 .* FAIL: no rate line$$' '^ *5 .* FAIL: crashed' '^ *6 .* FAIL: timed out' \
	  '^ *7 .* FAIL: scoreboard check failed' '^ *8 .* pass \(same-bank below full rate, listed\)$$' \
	  '^ *9 .* FAIL: mixed ingress 990$$' '^ *10 .* FAIL: ended without a verdict' \
	  'rate-seeds: 8 of 20 seeds failed \(2 3 4 5 6 7 9 10\)'; do \
	  grep -q -E "$$verdict" $(RATE_BAD_DIR).log || { cat $(RATE_BAD_DIR).log; \
	  echo "rate-seeds-fails: no line matches $$verdict"; exit 1; }; done
	@echo "rate-seeds-fails: the bad bench was refused for every planted miss"
