# Half-follow rate over seeds

HALF_FOLLOW_SEEDS := 1 2 3 4 5 6 7 8
HALF_FOLLOW_SCRIPT := tb/half_follow.py
HALF_FOLLOW_JOBS := 4
HALF_FOLLOW_TIMEOUT := 120
HALF_FOLLOW_DIR := $(if $(BANK_WINDOW),$(WINDOW_DIR),build)/half_follow
# The listed miss of signoff/pending: a seed below full rate but at or above
# these figures is reported as a listed miss, not a failure
HALF_FOLLOW_LISTED := --listed-ingress 999 --listed-egress 999

.PHONY: half-follow-bench half-follow-fails

# Run the half_follow test of this folder's bench at every seed, or of the
# bench that rate.mk builds for BANK_WINDOW=N
half-follow-bench: $(BENCH)
	@echo "== half-follow, $(BENCH)$(if $(BANK_WINDOW), with BANK_WINDOW $(BANK_WINDOW))"
	python3 $(HALF_FOLLOW_SCRIPT) --bench $(BENCH) --seeds $(HALF_FOLLOW_SEEDS) --jobs $(HALF_FOLLOW_JOBS) \
	  --timeout $(HALF_FOLLOW_TIMEOUT) --period $(TB_PERIOD) --out $(HALF_FOLLOW_DIR) $(HALF_FOLLOW_LISTED)

# Check that the regression refuses a stand-in bench with each kind of miss
HALF_FOLLOW_BAD_BENCH := tests/cases/half_follow_bench_bad.sh
HALF_FOLLOW_BAD_DIR := build/half_follow_bad

half-follow-fails:
	@echo "== half-follow on $(HALF_FOLLOW_BAD_BENCH), expected to fail"
	@rm -rf $(HALF_FOLLOW_BAD_DIR) && mkdir -p $(HALF_FOLLOW_BAD_DIR)
	@if python3 $(HALF_FOLLOW_SCRIPT) --bench $(HALF_FOLLOW_BAD_BENCH) --seeds $(HALF_FOLLOW_SEEDS) 9 \
	  --jobs $(HALF_FOLLOW_JOBS) --timeout 5 --period $(TB_PERIOD) --out $(HALF_FOLLOW_BAD_DIR) $(HALF_FOLLOW_LISTED) \
	  > $(HALF_FOLLOW_BAD_DIR).log 2>&1; then \
	  cat $(HALF_FOLLOW_BAD_DIR).log; echo "half-follow passed a bad bench"; exit 1; fi
	@for verdict in '^ *1 .* pass$$' '^ *2 .* FAIL: egress 998.95$$' '^ *3 .* FAIL: ingress 990.50$$' \
	  '^ *4 .* FAIL: no rate line$$' '^ *5 .* FAIL: crashed' '^ *6 .* FAIL: timed out' \
	  '^ *7 .* FAIL: scoreboard check failed' '^ *8 .* FAIL: ended without a verdict' \
	  '^ *9 .* miss \(listed\): egress 999.60$$' \
	  'half-follow: 7 of 9 seeds failed \(2 3 4 5 6 7 8\), 1 below full rate within the listed figures'; do \
	  grep -q -E "$$verdict" $(HALF_FOLLOW_BAD_DIR).log || { cat $(HALF_FOLLOW_BAD_DIR).log; \
	  echo "half-follow-fails: no line matches $$verdict"; exit 1; }; done
	@echo "half-follow-fails: the bad bench was refused for every planted miss"
