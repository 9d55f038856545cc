# Build of p2l_engine from RTL to the hand-off views

# The layout repeats exactly only at one thread count, so the default is the count that the
# release is signed at: a plain make signoff rebuilds the signed layout
THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth signoff ci clean FORCE
all: synth

# Rewrite the stamp $(1) only when the content of the files $(2) changes, so
# a stage reruns on changed inputs and not on newer dates
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) design.json constraints/p2l_engine_func.sdc tools/synth.tcl

build/synth/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

build/synth/p2l_engine.v: build/synth/inputs.sha
	@mkdir -p $(@D)
	$(call synthesize,$(@D))
	@grep -E "FLOW-04[012]" $(@D)/synth.log || true

synth: build/synth/p2l_engine.v

include flow/layout.mk
include flow/kit.mk
include flow/eco.mk
include model/model.mk
include tb/bench.mk
include tests/tests.mk

clean:
	rm -rf build/synth build/layout build/tb build/model

# SIGN-OFF AND CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/p2l_engine.toml
CI_CHECKS := lock,design,bench,coverage,mutants

ci: kit
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci -j $(THREADS)
	signoff validate signoff/p2l_engine_eco.toml
	$(MAKE) kit-test place check-floorplan equiv THREADS=$(THREADS)
	signoff run $(SIGNOFF_CONFIG) --early build/layout/3_place.def --out build/signoff/early -j $(THREADS)

# Whole sign-off of the frozen design and its ECO side by side, each followed by the
# project's own checks. SIGNOFF_FLAGS passes --record or --release. Outside CI.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-floorplan-final check-cells x-check equiv-final
ECO_CHECKS := check-floorplan-eco check-cells-eco x-check equiv-eco
SIGNOFF_LEVELS := p2l_engine p2l_engine_eco

# $(call signoff_level,NAME) starts the sign-off run of one level in the background
signoff_level = signoff run signoff/$(1).toml -j 4 --out build/signoff/$(1) $(SIGNOFF_FLAGS) \
  > build/signoff/$(1).log 2>&1 &

signoff: build/layout/final.gds build/eco/eco.gds build/eco/reports/summary.rpt
	@mkdir -p build/signoff
	@$(call signoff_level,p2l_engine) frozen=$$!; sleep 60; \
	$(call signoff_level,p2l_engine_eco) eco=$$!; \
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) THREADS=3 || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=build/layout/final.v || status=1; \
	$(MAKE) -k $(ECO_CHECKS) THREADS=3 || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=build/eco/eco.v || status=1; \
	wait $$frozen || status=1; \
	wait $$eco || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF)" build/signoff/$$level.log; \
	done; \
	exit $$status

# Equivalence of the ECO's routed netlist with A0's RTL
equiv-eco: build/eco/eco.v
	$(call equiv_netlist,build/eco/eco.v,build/eco/equiv)

.PHONY: equiv-eco

# Power of each whole sign-off run by unit and kind (flow/power_breakdown.py), after make signoff
power-breakdown:
	@for name in $(SIGNOFF_LEVELS); do \
	  netlist=build/layout/final.v; [ $$name = p2l_engine_eco ] && netlist=build/eco/eco.v; \
	  python3 flow/power_breakdown.py --instances build/signoff/$$name/power/instances.tsv --netlist $$netlist \
	    --limits signoff/$$name.limits.toml --report build/signoff/$$name/report.json --label $$name \
	    > build/signoff/$$name/power_breakdown.rst || exit 1; \
	  cat build/signoff/$$name/power_breakdown.rst; \
	done

.PHONY: power-breakdown
