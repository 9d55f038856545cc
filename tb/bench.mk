# Testbench runs in Verilator: make bench

BENCH_DESIGN ?= design.json
BENCH_DIR ?= build/tb
BENCH_RUNS := workload dr1_short dr2_order dr3_append dr4_refused dr5_core_reset dr7_crossing dr9_slow \
              resets errors backpressure random
BENCH_SEED ?= 1
BENCH_JOBS ?= 4
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-build

$(BENCH_DIR)/obj/Vp2l_tb: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module p2l_tb -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_FILES) \
	  -v $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 || { grep -E "%Error" $(BENCH_DIR)/build.log | head -20; exit 1; }

bench-build: $(BENCH_DIR)/obj/Vp2l_tb

# One log a run. A run passes when its last line before the simulator's own report is BENCH PASS
# and it printed no error.
bench: $(BENCH_DIR)/obj/Vp2l_tb
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=$(BENCH_SEED)"; fi; \
	  begin=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/Vp2l_tb $$args +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  if [ "$$(grep -v -E '^(- |FIGURE )' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(BENCH_DIR)/$$run.log; then \
	    passed=$$((passed + 1)); echo "pass  $$run  $$took ms"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run  $$took ms"; grep -m 3 -E "ERROR|%Error|BENCH FAIL" $(BENCH_DIR)/$$run.log; \
	  fi; \
	  grep -h "^FIGURE" $(BENCH_DIR)/$$run.log || true; \
	done; \
	echo "total $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
