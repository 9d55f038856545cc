# ECO of the frozen routed design for the late kit update, included after flow/layout.mk

ECO_DIR ?= build/eco
ECO_KIT ?= build/kit
ECO_FROZEN ?= $(LAYOUT_DIR)/final.odb
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs

ECO_KIT_FILES := $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules
ECO_SCRIPTS := flow/settings.tcl flow/eco.tcl constraints/p2l_engine_func.sdc \
  constraints/p2l_engine_shift.sdc tools/hooks/route.tcl tools/hooks/eco.tcl
ECO_ENV := P2L_ECO_FROZEN=$(ECO_FROZEN) P2L_KIT_DIR=$(ECO_KIT) P2L_ECO_DIR=$(ECO_DIR)

# Runs flow/eco.tcl with the variables $(1) and shows the end of its log when it fails
define eco_session
@mkdir -p $(ECO_LOGS)
$(ECO_ENV) $(1) $(call layout,flow/eco.tcl,$(ECO_LOGS)/$(2).log) || { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }
endef

# TIMING OF THE FROZEN DESIGN
# One session for each mode, since the two modes' constraints cannot share one
$(ECO_REPORTS)/before_%_summary.rpt: $(ECO_FROZEN) $(ECO_KIT_FILES) $(ECO_SCRIPTS)
	$(call eco_session,P2L_ECO_STEP=report P2L_ECO_STAGE=before P2L_ECO_MODE=$*,before_$*)

# ECO
$(ECO_DIR)/eco.odb: $(ECO_FROZEN) $(ECO_KIT_FILES) $(ECO_SCRIPTS)
	$(call eco_session,P2L_ECO_STEP=eco,eco)
	@cat $(ECO_DIR)/changed_summary.txt

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.spef $(ECO_DIR)/changed_instances.csv: $(ECO_DIR)/eco.odb

# On the database too, as for the frozen design's GDS (flow/layout.mk)
$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def flow/gds.py
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/gds.py p2l_engine $(ECO_DIR)/eco.def $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }

# TIMING OF THE ECO
$(ECO_REPORTS)/after_%_summary.rpt: $(ECO_DIR)/eco.odb $(ECO_KIT_FILES) $(ECO_SCRIPTS)
	$(call eco_session,P2L_ECO_STEP=report P2L_ECO_STAGE=after P2L_ECO_MODE=$*,after_$*)

ECO_SUMMARIES := $(foreach stage,before after,$(foreach mode,func shift,$(ECO_REPORTS)/$(stage)_$(mode)_summary.rpt))

$(ECO_REPORTS)/summary.rpt: $(ECO_SUMMARIES)
	cat $^ > $@
	@cat $@

eco: $(ECO_DIR)/eco.gds $(ECO_REPORTS)/summary.rpt

.PHONY: eco

# HOLD CLOSURE OF THE FROZEN DESIGN
# The last hold repair runs on the routed database with extracted parasitics, where the port
# budgets count from the extracted tree. Global-route estimates had put one port net's wire
# 6 ps slower than extracted, so its path missed the 5 ps margin unseen. The ECO stage does
# the round, with the kit's own rules and no ban, and its output is the frozen design.
OWN_KIT := build/kit_own
CLOSURE_DIR := $(LAYOUT_DIR)/closure

$(OWN_KIT)/banned_cells.txt:
	@mkdir -p $(OWN_KIT)
	cp $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(OWN_KIT)/
	printf '# the kit as installed bans no cell\n' > $@

$(OWN_KIT)/setRC.tcl $(OWN_KIT)/rcx_patterns.rules: $(OWN_KIT)/banned_cells.txt

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/5_2_route.odb $(OWN_KIT)/banned_cells.txt $(ECO_SCRIPTS)
	$(MAKE) $(CLOSURE_DIR)/eco.odb $(CLOSURE_DIR)/reports/summary.rpt \
	  ECO_DIR=$(CLOSURE_DIR) ECO_KIT=$(OWN_KIT) ECO_FROZEN=$(LAYOUT_DIR)/5_2_route.odb
	for ext in def v spef odb; do cp $(CLOSURE_DIR)/eco.$$ext $(LAYOUT_DIR)/final.$$ext || exit 1; done

# OWN CHECKS OF THE ECO
# The floorplan check compares outline, macros and pins with the frozen design, and the
# cell check holds the ECO to the update's banned cells
check-floorplan-eco: $(ECO_DIR)/eco.def $(LAYOUT_DIR)/final.def
	P2L_CHECK_DEF=$(ECO_DIR)/eco.def P2L_FROZEN_DEF=$(LAYOUT_DIR)/final.def \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(ECO_LOGS)/check_floorplan.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(ECO_LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|check)" $(ECO_LOGS)/check_floorplan.log

check-cells-eco: $(ECO_DIR)/eco.def $(ECO_KIT)/banned_cells.txt
	P2L_CHECK_DEF=$(ECO_DIR)/eco.def P2L_BANNED_CELLS=$(ECO_KIT)/banned_cells.txt P2L_BANNED_MUST_GO=1 \
	  $(OPENROAD) -no_init -exit flow/check_cells.tcl > $(ECO_LOGS)/check_cells.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(ECO_LOGS)/check_cells.log; exit 1; }
	@grep -E "^(ok|check)" $(ECO_LOGS)/check_cells.log

.PHONY: check-floorplan-eco check-cells-eco

# HAND-OFF VIEWS OF THE ECO
# Database, DEF, GDS, netlist, SPEF at the updated extraction rules, and the changed instances
ECO_VIEW_DIR := $(VIEW_DIR)/eco
ECO_VIEW_FILES := eco.odb eco.def eco.gds eco.v eco.spef changed_instances.csv changed_summary.txt

$(ECO_VIEW_DIR)/changed_summary.txt: $(ECO_DIR)/eco.gds $(ECO_DIR)/eco.odb
	@mkdir -p $(ECO_VIEW_DIR)
	for file in $(ECO_VIEW_FILES); do \
	  cp $(ECO_DIR)/$$file $(ECO_VIEW_DIR)/$$(echo $$file | sed 's/^eco/p2l_engine_eco/') || exit 1; \
	done

eco-views: $(ECO_VIEW_DIR)/changed_summary.txt
views: eco-views

.PHONY: eco-views

# ESTIMATE OF THE UPDATE
# The frozen database reported as the ECO's before figures are, but with the kit's own
# capacitance (every scale 1.0), so that the difference between the two is the update alone
ESTIMATE_DIR := build/eco_estimate

$(ESTIMATE_DIR)/kit/setRC.tcl: flow/kit_update.py flow/settings.tcl
	python3 flow/kit_update.py --out $(ESTIMATE_DIR)/kit --scale M1-M7=1.0

eco-estimate: $(ESTIMATE_DIR)/kit/setRC.tcl $(ECO_FROZEN) $(ECO_REPORTS)/before_func_summary.rpt \
  $(ECO_REPORTS)/before_shift_summary.rpt
	@mkdir -p $(ESTIMATE_DIR)/logs
	for mode in func shift; do \
	  P2L_ECO_FROZEN=$(ECO_FROZEN) P2L_KIT_DIR=$(ESTIMATE_DIR)/kit P2L_ECO_DIR=$(ESTIMATE_DIR) P2L_ECO_STEP=report \
	  P2L_ECO_STAGE=before P2L_ECO_MODE=$$mode $(call layout,flow/eco.tcl,$(ESTIMATE_DIR)/logs/kit_$$mode.log) || exit 1; \
	done
	@echo "kit's own capacitance:"; sed 's/^before/kit   /' $(ESTIMATE_DIR)/reports/before_*_summary.rpt
	@echo "updated capacitance:"; cat $(ECO_REPORTS)/before_*_summary.rpt

.PHONY: eco-estimate

# TEST BAN
# The ECO's replacement of banned cells, once on the frozen database with a ban that hits cells the
# design uses, in a folder of its own. Outside CI, for example
#   make eco-ban-test BAN_TEST="BUFx3_ASAP7_75t_R SDFHx2_ASAP7_75t_R"
# It passes when no instance of any banned cell is left, the netlist is equivalent to the RTL, as the
# frozen one is, and the ECO's own timing report shows no miss.
BAN_TEST ?=
BAN_DIR := build/eco_ban

eco-ban-test: $(ECO_FROZEN) $(ECO_KIT_FILES)
	@test -n "$(BAN_TEST)" || { echo "BAN_TEST names no cell"; exit 1; }
	@mkdir -p $(BAN_DIR)/kit
	cp $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(BAN_DIR)/kit/
	{ cat $(ECO_KIT)/banned_cells.txt; printf '%s\n' $(BAN_TEST); } > $(BAN_DIR)/kit/banned_cells.txt
	@for cell in $(BAN_TEST); do \
	  printf '%s used by the frozen design: ' $$cell; grep -c "^ *$$cell " $(LAYOUT_DIR)/final.v || true; \
	done
	$(MAKE) eco check-cells-eco ECO_DIR=$(BAN_DIR) ECO_KIT=$(BAN_DIR)/kit
	$(call equiv_netlist,$(BAN_DIR)/eco.v,$(BAN_DIR)/equiv)
	@! grep -E "WNS +-" $(BAN_DIR)/reports/summary.rpt || { echo "the ECO with the test ban misses timing"; exit 1; }

.PHONY: eco-ban-test
