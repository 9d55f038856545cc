#!/bin/bash
# Equivalence of a netlist against the RTL with eqcheck: equiv.sh NETLIST WORK_FOLDER THREADS
set -euo pipefail
netlist=$(realpath "$1")
# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$2")
threads=${3:-8}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
tools_dir=$(dirname "$(realpath "$0")")

# The stages of the synthesis that made the netlist guide the search, which without
# them did not end within five minutes, so their absence is an error
stages=$(realpath "${P2L_SYNTH_STAGES:-build/synth/stages}")
if [ ! -f "$stages/hints.lec" ]; then
  echo "no synthesis stages in $stages" >&2
  exit 4
fi

rm -rf "$work"
mkdir -p "$work/in"

libs=""
for flavour in LVT RVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
done
macro_libs="$lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib"

# REFERENCE
# scan_out is driven only by the chains that layout stitches, so it leaves both designs
lib_flags=""
for lib in $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $macro_libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top p2l_engine $lib_flags --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $P2L_RTL_FILES > "$work/ref.log" 2>&1

# NETLIST
# Copies, so that builds running beside the check cannot change its inputs
python3 "$tools_dir/drop_ports.py" "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

# JOB
quoted_libs=$(for lib in $libs $macro_libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'p2l_engine'
verilog_design2_top: 'p2l_engine'
liberty_files: [${quoted_libs%, }]
# The reference holds word-level cells, whose controls only control_rule would judge
coarse_cells: true
hints: ['in/stages']
clock: ['core_clk', 'apb_clk']
# Every power-up of the netlist must act as some power-up of the RTL, which is stronger
# than a proof after reset, so no reset or reset_cycles is named
mode: replace
# The netlist must agree whatever an x of the RTL holds
golden_x: free
# The 326 clock gates and two clock ports count as many clocks, under which the pulse guard
# keeps the stages from serving. Glitches and the core_clk to apb_clk crossings stay unchecked.
control_rule: off
# Functional mode. scan_en low holds the scan flops on D, the clock gates on their enables,
# and leaves the two lockup latches of the chains unread.
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 480
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# PROOF
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -h "Verdict" run.log | tail -1
exit $status
