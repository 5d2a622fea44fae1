# Top-level testbench

TB_DIR := build/tb
TB_THREADS := 4
TB_BENCH := $(TB_DIR)/obj/bench
TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_MODELS := $(wildcard sim/models/*.v)
TB_FILES := tb/bm_tb_pkg.sv tb/bm_memory_model.sv tb/bm_traffic_manager.sv tb/bm_egress_sink.sv \
  tb/bm_ingress_source.sv tb/bm_ahb_master.sv tb/bm_scoreboard.sv tb/tomatillo_bm_tb.sv
TB_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TB_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')


.PHONY: sim sim-top

$(TB_BENCH): $(TB_RTL) $(TB_MODELS) $(TB_FILES) tb/tb.mk design.json
	@echo "== testbench build"
	@mkdir -p $(TB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	  -j $(TB_THREADS) --output-split-cfuncs 1000 --output-groups $(TB_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tomatillo_bm_tb --Mdir $(TB_DIR)/obj -o bench \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_DIR)/build.log; exit 1; }

# Run the top-level runs, the half_follow seeds, then the unit testbenches,
# and fail if any of them fails
sim:
	@status=0; \
	$(MAKE) --no-print-directory sim-top || status=1; \
	$(MAKE) --no-print-directory half-follow-bench || status=1; \
	$(MAKE) --no-print-directory unit || status=1; \
	exit $$status

# Run every run of design.json; a run passes only on a last line of BENCH PASS
sim-top: $(TB_BENCH)
	@failed=0; total=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | sed -e 's/^+//' -e 's/,+/,/g'); \
	  log=$(TB_DIR)/$$(echo $$name | tr -c 'A-Za-z0-9_=\n' '_').log; \
	  start=$$(date +%s.%N); \
	  status=0; $(TB_BENCH) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v -E '^(FIGURE |SIGNOFF |- |$$)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E '%Error|%Fatal|BENCH FAIL' $$log; then \
	    printf '%-40s pass  %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-40s FAIL  %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 -E '^ERROR|%Error|BENCH FAIL' $$log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf 'testbench: %d of %d runs failed, %.1f s in all\n' $$failed $(words $(TB_RUNS)) $$total; \
	[ $$failed -eq 0 ]
include tb/rate.mk
include tb/half_follow.mk
