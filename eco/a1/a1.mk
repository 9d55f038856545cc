# Revision A1 on A0's routed ECO database, included after flow/eco.mk

A1_LOGS := $(A1_DIR)/logs
A1_REPORTS := $(A1_DIR)/reports
A1_START := $(ECO_DIR)/eco.odb
A1_START_VIEWS := $(ECO_DIR)/eco.def $(ECO_DIR)/eco.gds
A1_SCRIPTS := flow/settings.tcl flow/a1.tcl eco/a1_patch.v constraints/p2l_engine_func.sdc \
  constraints/p2l_engine_shift.sdc tools/hooks/route.tcl tools/hooks/eco.tcl
A1_ENV := P2L_A1_START=$(A1_START) P2L_KIT_DIR=$(ECO_KIT) P2L_A1_DIR=$(A1_DIR)

# A metal revision starts from A0's ECO database as it is. Its outputs are built when
# missing and then read through a content stamp, so that a newer date on a script of the
# ECO stage alone does not lay out A0 anew under A1.
$(A1_DIR)/inputs.sha: FORCE | $(A1_START) $(A1_START_VIEWS)
	$(call stamp,$@,$(A1_START) $(A1_START_VIEWS) $(A1_SCRIPTS) $(ECO_KIT_FILES))

# Runs flow/a1.tcl with the variables $(1) and shows the end of its log when it fails
define a1_session
@mkdir -p $(A1_LOGS)
$(A1_ENV) $(1) $(call layout,flow/a1.tcl,$(A1_LOGS)/$(2).log) || { tail -n 30 $(A1_LOGS)/$(2).log; exit 1; }
endef

# PATCH ON SPARES AND ROUTING
$(A1_DIR)/a1.odb: $(A1_DIR)/inputs.sha
	$(call a1_session,P2L_A1_STEP=a1,a1)
	@cat $(A1_DIR)/a1_summary.txt

$(A1_DIR)/a1.def $(A1_DIR)/a1.v $(A1_DIR)/a1.spef $(A1_DIR)/spares_used.csv $(A1_DIR)/rerouted_nets.txt: $(A1_DIR)/a1.odb

# The DEF comparison holds the stage to its list: exactly the nets with other pins are routed
# again, and no other net's wiring differs
$(A1_REPORTS)/nets.rpt: $(A1_DIR)/a1.odb $(A1_DIR)/a1.def flow/a1_compare.py
	@mkdir -p $(A1_REPORTS)
	python3 flow/a1_compare.py --before $(ECO_DIR)/eco.def --after $(A1_DIR)/a1.def \
	  --rerouted $(A1_DIR)/rerouted_nets.txt --report $@.new
	mv $@.new $@

$(A1_DIR)/a1.gds: $(A1_DIR)/a1.odb $(A1_DIR)/a1.def flow/gds.py
	@mkdir -p $(A1_LOGS)
	$(PYTHON_EXE) flow/gds.py p2l_engine $(A1_DIR)/a1.def $@ > $(A1_LOGS)/gds.log 2>&1 || { tail -n 20 $(A1_LOGS)/gds.log; exit 1; }

# Layers whose shapes differ from A0's GDS; a metal revision must leave the base layers
# and the supply's V7 to M9 as they were
$(A1_REPORTS)/gds_layers.rpt: $(A1_DIR)/a1.gds flow/gds_layers.py
	@mkdir -p $(A1_REPORTS)
	$(PYTHON_EXE) flow/gds_layers.py p2l_engine $(ECO_DIR)/eco.gds $(A1_DIR)/a1.gds $@.new 4
	@! grep -E "^layers that differ:.*(V0|M1|V7|M8|V8|M9|layer)=" $@.new || { echo "A1 changes a layer outside V1 to M7"; exit 1; }
	mv $@.new $@

$(A1_DIR)/a1.png: $(A1_DIR)/a1.odb $(A1_DIR)/a1.def flow/picture.tcl
	P2L_LAYOUT_DIR=$(A1_DIR) P2L_PICTURE_STAGE=a1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(A1_LOGS)/picture.log 2>&1

# Close-up of the patch: the spare groups it uses and the APB pins, with the wiring of the
# rerouted nets alone
A1_CLOSE_UP_AREA ?= 80 95 160 157.68

$(A1_DIR)/a1_patch.png: $(A1_DIR)/a1.odb $(A1_DIR)/a1.def $(A1_DIR)/rerouted_nets.txt flow/picture.tcl
	P2L_LAYOUT_DIR=$(A1_DIR) P2L_PICTURE_STAGE=a1 P2L_PICTURE=$@ P2L_PICTURE_RESOLUTION=0.08 \
	  P2L_PICTURE_AREA="$(A1_CLOSE_UP_AREA)" P2L_PICTURE_NETS=$(A1_DIR)/rerouted_nets.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(A1_LOGS)/picture_patch.log 2>&1

# TIMING OF A1
# One session for each mode, as for the ECO
$(A1_REPORTS)/a1_%_summary.rpt: $(A1_DIR)/a1.odb
	$(call a1_session,P2L_A1_STEP=report P2L_A1_MODE=$*,a1_$*)

$(A1_REPORTS)/summary.rpt: $(ECO_REPORTS)/after_func_summary.rpt $(ECO_REPORTS)/after_shift_summary.rpt \
  $(A1_REPORTS)/a1_func_summary.rpt $(A1_REPORTS)/a1_shift_summary.rpt
	cat $^ > $@
	@cat $@

a1: $(A1_REPORTS)/summary.rpt $(A1_REPORTS)/nets.rpt $(A1_REPORTS)/gds_layers.rpt $(A1_DIR)/a1.png \
  $(A1_DIR)/a1_patch.png

# OWN CHECKS OF A1
# The floorplan check takes the used spares off the tie rule, and the cell check holds A1
# to the update's banned cells
check-floorplan-a1: $(A1_DIR)/a1.def $(A1_DIR)/spares_used.csv
	P2L_CHECK_DEF=$(A1_DIR)/a1.def P2L_FROZEN_DEF=$(ECO_DIR)/eco.def P2L_SPARES_USED=$(A1_DIR)/spares_used.csv \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(A1_LOGS)/check_floorplan.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(A1_LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|check)" $(A1_LOGS)/check_floorplan.log

check-cells-a1: $(A1_DIR)/a1.def $(ECO_KIT)/banned_cells.txt
	P2L_CHECK_DEF=$(A1_DIR)/a1.def P2L_BANNED_CELLS=$(ECO_KIT)/banned_cells.txt P2L_BANNED_MUST_GO=1 \
	  $(OPENROAD) -no_init -exit flow/check_cells.tcl > $(A1_LOGS)/check_cells.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(A1_LOGS)/check_cells.log; exit 1; }
	@grep -E "^(ok|check)" $(A1_LOGS)/check_cells.log

equiv-a1: $(A1_DIR)/a1.v $(A1_SOURCES)
	$(call equiv_netlist,$(A1_DIR)/a1.v,$(A1_DIR)/equiv,$(A1_RTL_FILES),$(A1_DIR)/synth)

scan-shift-a1: $(A1_DIR)/a1.v
	$(MAKE) scan-shift SCAN_NETLIST=$(A1_DIR)/a1.v

.PHONY: a1 check-floorplan-a1 check-cells-a1 equiv-a1 scan-shift-a1

# HAND-OFF VIEWS OF A1
A1_VIEW_DIR := $(VIEW_DIR)/a1
A1_VIEW_FILES := a1.odb a1.def a1.gds a1.v a1.spef a1.png a1_patch.png spares_used.csv cut_gates.txt rerouted_nets.txt \
  reports/nets.rpt reports/gds_layers.rpt reports/summary.rpt

views-a1: a1
	@mkdir -p $(A1_VIEW_DIR)
	for file in $(A1_VIEW_FILES); do \
	  cp $(A1_DIR)/$$file $(A1_VIEW_DIR)/p2l_engine_$$(basename $$file) || exit 1; \
	done

.PHONY: views-a1

views: views-a1
