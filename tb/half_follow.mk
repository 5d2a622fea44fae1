# Half-follow rate over seeds

HALF_FOLLOW_SEEDS := 1 2 3 4 5 6 7 8
HALF_FOLLOW_SCRIPT := tb/half_follow.py
HALF_FOLLOW_JOBS := 4
HALF_FOLLOW_CREDITS := 4 5
# The ingress loss of this traffic builds up over hundreds of thousands of
# cycles, so a window of 20,000 cycles would hide it
HALF_FOLLOW_WINDOW := 300000
HALF_FOLLOW_TIMEOUT := 900
HALF_FOLLOW_DIR := $(if $(BANK_WINDOW),$(WINDOW_DIR),build)/half_follow
# The listed miss of signoff/pending at each MEM_CREDITS value: a seed below
# full rate but at or above these figures over the whole window is reported
# as a listed miss, not a failure
HALF_FOLLOW_LISTED_4 := --listed-ingress 997 --listed-egress 999
HALF_FOLLOW_LISTED_5 := --listed-ingress 999 --listed-egress 999

.PHONY: half-follow-bench half-follow-fails

# Run the half_follow test of this folder's bench at every seed and credit
# value, or of the bench that rate.mk builds for BANK_WINDOW=N
half-follow-bench: $(BENCH)
	@echo "== half-follow, $(BENCH)$(if $(BANK_WINDOW), with BANK_WINDOW $(BANK_WINDOW)), $(HALF_FOLLOW_WINDOW) cycles"
	@start=$$(date +%s); status=0; \
	$(foreach credits,$(HALF_FOLLOW_CREDITS),python3 $(HALF_FOLLOW_SCRIPT) --bench $(BENCH) --seeds $(HALF_FOLLOW_SEEDS) \
	  --credits $(credits) --window $(HALF_FOLLOW_WINDOW) --jobs $(HALF_FOLLOW_JOBS) --timeout $(HALF_FOLLOW_TIMEOUT) \
	  --period $(TB_PERIOD) --out $(HALF_FOLLOW_DIR)/credits_$(credits) $(HALF_FOLLOW_LISTED_$(credits)) || status=1;) \
	echo "half-follow: $(BENCH) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Check that the regression refuses a stand-in bench with each kind of miss
HALF_FOLLOW_BAD_BENCH := tests/cases/half_follow_bench_bad.sh
HALF_FOLLOW_BAD_DIR := build/half_follow_bad

half-follow-fails:
	@echo "== half-follow on $(HALF_FOLLOW_BAD_BENCH), expected to fail"
	@rm -rf $(HALF_FOLLOW_BAD_DIR) && mkdir -p $(HALF_FOLLOW_BAD_DIR)
	@if python3 $(HALF_FOLLOW_SCRIPT) --bench $(HALF_FOLLOW_BAD_BENCH) --seeds $(HALF_FOLLOW_SEEDS) 9 10 11 12 13 \
	  --credits 4 --window 50000 --jobs $(HALF_FOLLOW_JOBS) --timeout 5 --period $(TB_PERIOD) --out $(HALF_FOLLOW_BAD_DIR) \
	  --listed-ingress 999 --listed-egress 999 > $(HALF_FOLLOW_BAD_DIR).log 2>&1; then \
	  cat $(HALF_FOLLOW_BAD_DIR).log; echo "half-follow passed a bad bench"; exit 1; fi
	@for verdict in '^ *1 .* pass$$' '^ *2 .* FAIL: egress 998.95$$' '^ *3 .* FAIL: ingress 990.50$$' \
	  '^ *4 .* FAIL: no rate line$$' '^ *5 .* FAIL: crashed' '^ *6 .* FAIL: timed out' \
	  '^ *7 .* FAIL: scoreboard check failed' '^ *8 .* FAIL: ended without a verdict' \
	  '^ *9 .* miss \(listed\): egress 999.60$$' '^ *10 .* FAIL: measured 20000 cycles, not 50000$$' \
	  '^ *11 .* FAIL: ran at MEM_CREDITS 5, not 4$$' '^ *12 .* FAIL: refused 1 of 9000 packets \(DROPLEN 0, DROPQ\+DROPBUF 1\)$$' \
	  '^ *13 .* FAIL: parts cover 20000 of 50000 cycles$$' \
	  '^ +1 +1000.00 +1000.00 +1000.00$$' \
	  'half-follow: MEM_CREDITS 4: 11 of 13 seeds failed \(2 3 4 5 6 7 8 10 11 12 13\), 1 below full rate within the listed figures'; do \
	  grep -q -E "$$verdict" $(HALF_FOLLOW_BAD_DIR).log || { cat $(HALF_FOLLOW_BAD_DIR).log; \
	  echo "half-follow-fails: no line matches $$verdict"; exit 1; }; done
	@echo "half-follow-fails: the bad bench was refused for every planted miss"
