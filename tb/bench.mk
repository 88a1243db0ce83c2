BENCH_DIR ?= build/bench
BENCH_THREADS ?= 8
BENCH_PERIOD_NS ?= 0.833
BENCH_RTL = $(wildcard rtl/*.sv) $(wildcard macros/*.sv)
BENCH_FILES = model/ipse_model.sv tb/ipse_tb.sv

.PHONY: bench bench-bad xcheck

# BENCH
# One Verilator build, then every run that design.json lists, with the period last as sign-off
# passes it. A run passes only when its last line is BENCH PASS.
$(BENCH_DIR)/ipse_tb: $(BENCH_RTL) $(BENCH_FILES) tb/ipse_tb_tests.svh
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb --top-module ipse_tb \
	  --Mdir $(BENCH_DIR) -o ipse_tb $(BENCH_RTL) $(BENCH_FILES)

bench: $(BENCH_DIR)/ipse_tb
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "no bench runs in design.json"; exit 1; }
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  timeout 300 $(BENCH_DIR)/ipse_tb +verilator+rand+reset+2 $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name: $$(grep -m 1 '^ERROR\|%Error' $$log)"; \
	    status=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

# FOUR-STATE CHECK
xcheck:
	OUT_DIR=build/xcheck tb/run_xcheck.sh

# BAD INPUT
# The bank preference check must fail the queues run on the reorder unit with
# its last-pop bank lagging one pop.
bench-bad:
	BENCH_BAD_WORK=$(BENCH_DIR)_bad BENCH_THREADS=$(BENCH_THREADS) tests/cases/bench_bank_bad.sh
