# MACRO ACCESS
# Macro clock edges and accesses over the testbench's workload run, from counters bound into the
# wrappers and macro models. The bench and RTL are compiled as they stand.
ACCESS_DIR ?= build/tests/macro_access
ACCESS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ACCESS_BENCH := tb/p2l_ref_pkg.sv tb/p2l_tb_stream_check.sv tb/p2l_tb.sv tb/models/fakeram_256x64.v \
                tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v
ACCESS_COUNTERS ?= tests/macro_access/macro_access_count.sv
ACCESS_JOBS ?= 4

.PHONY: macro-access macro-access-estimate

macro-access:
	@mkdir -p $(ACCESS_DIR)
	verilator --binary --timing -j $(ACCESS_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module p2l_tb -Mdir $(ACCESS_DIR)/obj $(ACCESS_RTL) $(ACCESS_BENCH) \
	  $(ACCESS_COUNTERS) -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(ACCESS_DIR)/build.log 2>&1 || { grep -E "%Error" $(ACCESS_DIR)/build.log | head -20; exit 1; }
	$(ACCESS_DIR)/obj/Vp2l_tb +test=workload +period_ns=1 > $(ACCESS_DIR)/workload.log 2>&1; \
	  python3 tests/macro_access/counts.py $(ACCESS_DIR)/workload.log --out $(ACCESS_DIR)/counts.tsv

# The estimate is written into the specification's draft section from the counts above
macro-access-estimate: macro-access
	python3 tests/macro_access/estimate.py --counts $(ACCESS_DIR)/counts.tsv --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --out doc/macro_gating_estimate.rst
