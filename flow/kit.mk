# Late kit update, written to build/kit from the installed kit, included by the project Makefile

KIT_DIR := build/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_SCALES ?=
KIT_FILES := $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
KIT_INPUTS := flow/kit_update.py flow/settings.tcl $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
  $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*.lib*) $(KIT_DIR)/scales

.PHONY: kit kit-test

# KIT
# An empty KIT_SCALES takes the script's own scales. The scales are kept in a file
# so that a new value rebuilds the kit.
$(KIT_DIR)/inputs.sha: FORCE
	@mkdir -p $(KIT_DIR)
	@echo '$(KIT_SCALES)' | cmp -s - $(KIT_DIR)/scales || echo '$(KIT_SCALES)' > $(KIT_DIR)/scales
	$(call stamp,$@,$(KIT_INPUTS))

$(KIT_FILES) &: $(KIT_DIR)/inputs.sha
	python3 flow/kit_update.py --out $(KIT_DIR) $(addprefix --scale ,$(KIT_SCALES))

kit: $(KIT_FILES)

# TEST
kit-test:
	tests/kit_update/run.sh
