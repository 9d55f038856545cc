# In-house tool commands, included by the project Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: $(call synthesize,OUTPUT_FOLDER[,RTL_FILES])
synthesize = P2L_RTL_FILES="$(or $(2),$(RTL_FILES))" gatesyn tools/synth.tcl $(1) $(THREADS) > $(1)/synth.log 2>&1

# layout: $(call layout,SCRIPT,LOG)
layout = laypnr -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null

tool_versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

# equivalence of the placed netlist against the RTL
.PHONY: equiv
equiv: build/layout/3_place.odb
	P2L_RTL_FILES="$(RTL_FILES)" P2L_SYNTH_STAGES="$(abspath build/synth/stages)" \
	  tools/equiv.sh build/layout/3_place.v build/equiv $(THREADS)

# equivalence of any netlist of the flow against the RTL:
# $(call equiv_netlist,NETLIST,WORK_FOLDER[,RTL_FILES,SYNTHESIS_FOLDER])
equiv_netlist = P2L_RTL_FILES="$(or $(3),$(RTL_FILES))" P2L_SYNTH_STAGES="$(abspath $(or $(4),build/synth)/stages)" \
  tools/equiv.sh $(1) $(2) $(THREADS)

# four-state simulation from X: $(call four_state_sim,FILE_LIST,TOP,PLUSARGS); an $error fails the command
four_state_sim = poppy sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 $(3)

# cells and registers by unit, from a synthesis that keeps the units apart (report only)
.PHONY: synth-units
synth-units:
	@mkdir -p build/synth_units
	P2L_RTL_FILES="$(RTL_FILES)" gatesyn tools/synth_units.tcl build/synth_units $(THREADS) > build/synth_units/synth.log 2>&1
	@grep -E "^=== |cells$$" build/synth_units/synth.log

# equivalence of the routed frozen netlist, whose chains the clock tree stage ordered again
.PHONY: equiv-final
equiv-final: build/layout/final.v
	$(call equiv_netlist,build/layout/final.v,build/equiv_final)
