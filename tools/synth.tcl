# Synthesis of p2l_engine: gatesyn script, run from the project root by tools/tools.mk
# Arguments: output folder, thread count
set out [lindex $argv 0]
set threads [lindex $argv 1]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# LIBRARIES, SLOW CORNER
# LVT first, so flops and clock cells come from it; RVT and SLVT give the timer other choices
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# CELLS THAT MAY NOT BE USED
# Only cells that the design avoids for its own reasons. The late kit update's cells
# (XOR2xp5, XNOR2xp5, SLVT flops) stay allowed: the ECO after freeze replaces them.
set dont_use {}
lappend dont_use DFFHQx4_*                  ;# no scan twin (the scan flops have only QN)
lappend dont_use DFFLQ*                     ;# negative-edge flops
lappend dont_use DFFASRHQNx1_*              ;# asynchronous set and reset
lappend dont_use DHLx* DLLx*                ;# latches; lockup latches come with the chains
lappend dont_use SDF*                       ;# scan flops, put in by the layout flow
lappend dont_use ICGx1_*                    ;# 20 fF gated groups break the 60 ps clock-pin slew
set_dont_use $dont_use

# DESIGN
set parameters {}
if {[info exists ::env(P2L_SORT_LANES)]} {
  set parameters [list -parameter SORT_LANES=$::env(P2L_SORT_LANES)]
}
read_rtl -top p2l_engine {*}$parameters {*}$::env(P2L_RTL_FILES)

# Registers keep their names and polarity, so sign-off and equivalence pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/p2l_engine_func.sdc

synthesize -effort medium -stages $out/stages
report_results
report_cell_usage
write_netlist $out/p2l_engine.v
