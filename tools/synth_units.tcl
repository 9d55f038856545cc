# Cells by unit: a second synthesis of p2l_engine that keeps each unit's module, for the size
# report only. The netlist of the flow is the flat one of tools/synth.tcl.
# Arguments: output folder, thread count
set out [lindex $argv 0]
set threads [lindex $argv 1]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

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

# Same list as tools/synth.tcl, with its reasons there
set_dont_use [list DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF* ICGx1_*]

set_keep_hierarchy -ports {p2l_apb p2l_append p2l_staging p2l_sorter p2l_merge p2l_validity p2l_hazard p2l_output}
read_rtl -top p2l_engine {*}$::env(P2L_RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff constraints/p2l_engine_func.sdc

synthesize -effort medium
report_results
report_cell_usage
