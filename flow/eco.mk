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

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.def flow/gds.py
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/gds.py p2l_engine $< $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }

# TIMING OF THE ECO
$(ECO_REPORTS)/after_%_summary.rpt: $(ECO_DIR)/eco.odb $(ECO_KIT_FILES) $(ECO_SCRIPTS)
	$(call eco_session,P2L_ECO_STEP=report P2L_ECO_STAGE=after P2L_ECO_MODE=$*,after_$*)

ECO_SUMMARIES := $(foreach stage,before after,$(foreach mode,func shift,$(ECO_REPORTS)/$(stage)_$(mode)_summary.rpt))

$(ECO_REPORTS)/summary.rpt: $(ECO_SUMMARIES)
	cat $^ > $@
	@cat $@

eco: $(ECO_DIR)/eco.gds $(ECO_REPORTS)/summary.rpt

.PHONY: eco

# OWN CHECKS OF THE ECO
# The floorplan check compares outline, macros and pins with the frozen design, and the
# cell check holds the ECO to the update's banned cells
check-floorplan-eco: $(ECO_DIR)/eco.def $(LAYOUT_DIR)/final.def
	P2L_CHECK_DEF=$(ECO_DIR)/eco.def P2L_FROZEN_DEF=$(LAYOUT_DIR)/final.def \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(ECO_LOGS)/check_floorplan.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(ECO_LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|check)" $(ECO_LOGS)/check_floorplan.log

check-cells-eco: $(ECO_DIR)/eco.def $(ECO_KIT)/banned_cells.txt
	P2L_CHECK_DEF=$(ECO_DIR)/eco.def P2L_BANNED_CELLS=$(ECO_KIT)/banned_cells.txt \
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
