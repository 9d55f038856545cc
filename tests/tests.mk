# Netlist and four-state checks outside the testbench: make -f tests/tests.mk scan-shift x-check

FLOW_HOME ?= /opt/orfs/flow
TEST_JOBS ?= 6

.PHONY: scan-shift x-check

# SCAN SHIFT
# The layout flow may rewrite its outputs at any time, so the netlist and chain list are copied first.
SCAN_DIR := build/tests/scan_shift
SCAN_NETLIST ?= build/layout/3_place.v
SCAN_CHAINS ?= build/layout/p2l_engine.chains
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_201020.v) $(SCAN_KIT)/empty.v
SCAN_SEQUENTIAL := $(SCAN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_MACROS := tests/scan_shift/macro_stubs.v

scan-shift:
	@mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_DIR)/chains.txt
	python3 tests/scan_shift/prepare.py --netlist $(SCAN_DIR)/netlist.v --chains $(SCAN_DIR)/chains.txt \
	  --kit $(filter-out %empty.v,$(SCAN_CELLS)) $(SCAN_SEQUENTIAL) \
	  --aliases $(SCAN_DIR)/aliases.v --arguments $(SCAN_DIR)/chains.args
	rm -rf $(SCAN_DIR)/obj
	verilator --binary --timing -j $(TEST_JOBS) --threads 1 --output-groups 48 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj tests/scan_shift/scan_shift_tb.sv $(SCAN_DIR)/netlist.v \
	  $(SCAN_DIR)/aliases.v tests/scan_shift/cells.v $(SCAN_MACROS) $(addprefix -v ,$(SCAN_CELLS)) > $(SCAN_DIR)/build.log 2>&1 \
	  || { grep -E "%Error" $(SCAN_DIR)/build.log | head -20; exit 1; }
	$(SCAN_DIR)/obj/Vscan_shift_tb $$(cat $(SCAN_DIR)/chains.args) | tee $(SCAN_DIR)/run.log

# X CHECK
# Control outputs of the RTL must be known once reset has acted, from a start with every register, memory
# and input unknown.
ifndef SIM_TOOL
include tools/tools.mk
endif

X_DIR ?= build/tests/x_check
X_DESIGN ?= design.json
X_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(X_DESIGN)"))["files"]))')
X_FILES := $(X_RTL) tb/p2l_ref_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v \
           tb/models/fakeregfile_64x64.v tests/x_check/x_check_tb.sv
X_SEEDS ?= 1 2

x-check:
	@mkdir -p $(X_DIR)
	@printf '%s\n' $(X_FILES) "-v $(SCAN_SEQUENTIAL)" > $(X_DIR)/files.f
	@for seed in $(X_SEEDS); do \
	  $(call four_state_sim,$(X_DIR)/files.f,x_check_tb,+seed=$$seed) > $(X_DIR)/seed$$seed.log 2>&1; \
	  status=$$?; grep -E "^x-check|Error|error" $(X_DIR)/seed$$seed.log | head -12; \
	  [ $$status -eq 0 ] || { echo "x-check seed $$seed failed, see $(X_DIR)/seed$$seed.log"; exit 1; }; \
	done

# MERGE TREE
# Sorter and merge tree alone under full-rate victim segments, then under back-pressure, short segments and core
# resets. MERGE_RTL_DIR points the bench at a copy of rtl/.
MERGE_DIR ?= build/tests/merge_tree
MERGE_RTL_DIR ?= rtl
MERGE_RTL := $(patsubst rtl/%,$(MERGE_RTL_DIR)/%,$(X_RTL))
MERGE_RUNS ?= ordered reversed equal smallest random mixed
MERGE_SEGMENTS ?= 2000
MERGE_SEED ?= 1
MERGE_STALL ?= 30
MERGE_RESETS ?= 48
# The start-up delay is held by design (START_HOLD of the merge tree) and is 137 cycles from run_start to
# the first word at the output; a longer delay fails. 0 turns the bound off.
MERGE_DELAY_LIMIT ?= 137
MERGE_JOBS ?= 4

.PHONY: merge-test

merge-test:
	@mkdir -p $(MERGE_DIR)
	@printf '%s\n' $(MERGE_RTL) tb/models/fakeregfile_128x64.v tests/merge_tree/merge_tree_tb.sv > $(MERGE_DIR)/files.f
	verilator --binary --timing --assert -j $(MERGE_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module merge_tree_tb -Mdir $(MERGE_DIR)/obj -f $(MERGE_DIR)/files.f \
	  -v $(SCAN_SEQUENTIAL) > $(MERGE_DIR)/build.log 2>&1 \
	  || { grep -E "%Error" $(MERGE_DIR)/build.log | head -20; exit 1; }
	@status=0; start=$$(date +%s); \
	for run in $(MERGE_RUNS) stall short resets; do \
	  case $$run in \
	    stall) args="+pattern=mixed +stall=$(MERGE_STALL)" ;; \
	    short) args="+pattern=mixed +short +name=short" ;; \
	    resets) args="+pattern=mixed +short +stall=$(MERGE_STALL) +resets=$(MERGE_RESETS) +name=resets" ;; \
	    *) args="+pattern=$$run" ;; \
	  esac; \
	  $(MERGE_DIR)/obj/Vmerge_tree_tb $$args +segments=$(MERGE_SEGMENTS) +seed=$(MERGE_SEED) \
	    +delay_limit=$(MERGE_DELAY_LIMIT) > $(MERGE_DIR)/$$run.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR|FIGURE)|%Error" $(MERGE_DIR)/$$run.log | head -40; \
	  grep -q "^MERGE PASS" $(MERGE_DIR)/$$run.log || status=1; \
	done; \
	echo "merge-test $$(( $$(date +%s) - start )) s"; \
	exit $$status

include tests/macro_access/macro_access.mk
