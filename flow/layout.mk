# Layout through placement, included by the project Makefile after tools/tools.mk

LAYOUT_DIR := build/layout
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
OPENROAD ?= openroad
export LAYOUT_THREADS := $(THREADS)

FLOORPLAN_INPUTS := build/synth/p2l_engine.v constraints/p2l_engine_func.sdc \
  flow/settings.tcl flow/floorplan.tcl flow/scan_insert.tcl
PDN_INPUTS := flow/settings.tcl flow/pdn.tcl
PLACE_INPUTS := constraints/p2l_engine_func.sdc flow/settings.tcl flow/place.tcl flow/spares.tcl flow/scan_common.tcl \
  flow/scan_stitch.tcl

.PHONY: floorplan pdn place picture check-floorplan

# Runs one layout script and shows the end of its log when it fails
define layout_stage
@mkdir -p $(LAYOUT_LOGS)
$(call layout,$(1),$(LAYOUT_LOGS)/$(2).log) || { tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

# FLOORPLAN AND SCAN FLOPS
$(LAYOUT_DIR)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/1_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/scan_insert.tcl,1_scan)

floorplan: $(LAYOUT_DIR)/1_scan.odb

# POWER GRID
$(LAYOUT_DIR)/pdn.sha: $(PDN_INPUTS) FORCE
	$(call stamp,$@,$(PDN_INPUTS))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_scan.odb $(LAYOUT_DIR)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,2_pdn)

pdn: $(LAYOUT_DIR)/2_pdn.odb

# PLACEMENT AND SCAN CHAINS
$(LAYOUT_DIR)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$@,$(PLACE_INPUTS))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/place.sha
	$(call layout_stage,flow/place.tcl,3_place)
	@! grep -E "WARNING STA-" $(LAYOUT_LOGS)/3_place.log || { echo "constraint warnings in placement"; exit 1; }

place: $(LAYOUT_DIR)/3_place.odb

# PICTURE AND FLOORPLAN CHECK
# The picture is drawn by OpenROAD from the DEF, without a window
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1

picture: $(LAYOUT_DIR)/3_place.png

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LAYOUT_LOGS)/check_floorplan.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(LAYOUT_LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|check)" $(LAYOUT_LOGS)/check_floorplan.log

# The same check on the routed design, whose chains the clock tree stage ordered again
check-floorplan-final: $(LAYOUT_DIR)/final.def
	P2L_CHECK_DEF=$(LAYOUT_DIR)/final.def \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LAYOUT_LOGS)/check_floorplan_final.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(LAYOUT_LOGS)/check_floorplan_final.log; exit 1; }
	@grep -E "^(ok|check)" $(LAYOUT_LOGS)/check_floorplan_final.log

.PHONY: check-floorplan-final

# CLOCK TREE
CTS_INPUTS := constraints/p2l_engine_func.sdc flow/settings.tcl flow/cts.tcl tools/hooks/cts.tcl \
  flow/scan_common.tcl flow/scan_reorder.tcl

$(LAYOUT_DIR)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$@,$(CTS_INPUTS))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/cts.sha
	$(call layout_stage,flow/cts.tcl,4_cts)

cts: $(LAYOUT_DIR)/4_cts.odb

# ROUTING
# Global routing is saved on its own, so it can be judged before detailed routing starts
ROUTE_INPUTS := constraints/p2l_engine_func.sdc flow/settings.tcl flow/route.tcl tools/hooks/route.tcl

$(LAYOUT_DIR)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$@,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/5_1_global.odb: export P2L_ROUTE_STEP := global
$(LAYOUT_DIR)/5_1_global.odb: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/route.sha
	$(call layout_stage,flow/route.tcl,5_1_global)

$(LAYOUT_DIR)/5_2_route.odb: export P2L_ROUTE_STEP := detailed
$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/5_1_global.odb
	$(call layout_stage,flow/route.tcl,5_2_route)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb

global-route: $(LAYOUT_DIR)/5_1_global.odb
route: $(LAYOUT_DIR)/final.odb

# GDS
# The kit's cell layouts are merged into the routed DEF by KLayout
PYTHON_EXE ?= python3

# The GDS and the picture depend on the database too: the DEF's rule has no recipe of its own,
# so in one make call that rebuilt the database the DEF still counted as old, and a stale GDS
# went to sign-off, whose lvs check failed on it
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py p2l_engine $(LAYOUT_DIR)/final.def $@ > $(LAYOUT_LOGS)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/gds.log; exit 1; }

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def flow/picture.tcl
	P2L_PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture_final.log 2>&1

final-picture: $(LAYOUT_DIR)/final.png

.PHONY: cts global-route route gds final-picture

# CELL CHECK
# SLVT share and the late kit update's banned cells, on the routed design
check-cells: $(LAYOUT_DIR)/final.def build/kit/banned_cells.txt
	$(OPENROAD) -no_init -exit flow/check_cells.tcl > $(LAYOUT_LOGS)/check_cells.log 2>&1 || \
	  { grep -E "^(FAIL|check)" $(LAYOUT_LOGS)/check_cells.log; exit 1; }
	@grep -E "^(ok|check)" $(LAYOUT_LOGS)/check_cells.log

.PHONY: check-cells

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints and the pin order
VIEW_DIR := build/views

$(VIEW_DIR)/p2l_engine_ss.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(LAYOUT_LOGS)
	for corner in SS TT FF; do \
	  P2L_VIEW_CORNER=$$corner $(call layout,flow/views.tcl,$(LAYOUT_LOGS)/views_$$corner.log) || exit 1; \
	done

views: $(VIEW_DIR)/p2l_engine_ss.lib

.PHONY: views

# CLOCK ARRIVAL AT THE MACRO CLOCK PINS
# One session a corner, on the routed frozen design
CLOCK_PIN_REPORTS := $(foreach corner,SS TT FF,$(LAYOUT_DIR)/reports/clock_pins_$(corner).rpt)

$(LAYOUT_DIR)/reports/clock_pins_%.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/clock_pins.tcl
	P2L_CLOCK_DB=$(LAYOUT_DIR)/final.odb P2L_CLOCK_SPEF=$(LAYOUT_DIR)/final.spef P2L_CLOCK_CORNER=$* P2L_CLOCK_REPORT=$@ \
	  $(call layout,flow/clock_pins.tcl,$(LAYOUT_LOGS)/clock_pins_$*.log)
	@cat $@

clock-pins: $(CLOCK_PIN_REPORTS)

.PHONY: clock-pins

# HOLD BUFFERS AND SCAN LINKS
# Hold buffers by the path they repair, scan links by clock leaf and gate, and the registers'
# clock arrivals, on the routed frozen design; one session a corner
HOLD_TRACE_REPORTS := $(foreach run,FF_func FF_shift SS_func,$(LAYOUT_DIR)/reports/hold_trace_$(run).rpt)

$(LAYOUT_DIR)/reports/hold_trace_%.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/hold_trace.tcl
	P2L_TRACE_DB=$(LAYOUT_DIR)/final.odb P2L_TRACE_SPEF=$(LAYOUT_DIR)/final.spef P2L_TRACE_REPORT=$@ \
	  P2L_TRACE_CORNER=$(word 1,$(subst _, ,$*)) P2L_TRACE_MODE=$(word 2,$(subst _, ,$*)) \
	  $(call layout,flow/hold_trace.tcl,$(LAYOUT_LOGS)/hold_trace_$*.log)
	@cat $@

hold-trace: $(HOLD_TRACE_REPORTS)

.PHONY: hold-trace
