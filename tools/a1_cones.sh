#!/bin/bash
# Compare points that differ between revisions A0 and A1 of one module, from the synthesized
# netlists of both: a1_cones.sh MODULE WORK_FOLDER A0_FILES -- A1_FILES
# Prints one point a line; exits 1 unless the netlists differ and every point was decided.
set -euo pipefail
module=$1
work=$(realpath -m "$2")
shift 2
a0_files=()
while [ "$1" != "--" ]; do a0_files+=("$1"); shift; done
shift
a1_files=("$@")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
quoted=""
for kind in INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
            OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  libs+=(--lib "$lib_dir/asap7sc7p5t_$kind")
  quoted="$quoted'$lib_dir/asap7sc7p5t_$kind', "
done

rm -rf "$work"
mkdir -p "$work/in"

# SYNTHESIS OF BOTH REVISIONS
gatesyn --top "$module" "${libs[@]}" --same-polarity -o "$work/in/a0.v" "${a0_files[@]}" > "$work/a0.log" 2>&1
gatesyn --top "$module" "${libs[@]}" --same-polarity -o "$work/in/a1.v" "${a1_files[@]}" > "$work/a1.log" 2>&1

# POINTS
# Registers are paired by name, and one sweep lists every compare point that differs
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/a0.v']
  - ['in/a1.v']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${quoted%, }]
clock: ['clk']
registers: paired
polarity: same
search: points
control_rule: off
threads: 2
budget_wall_s: 300
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -h "Verdict" run.log | tail -1
python3 - <<'PY'
import json, sys
report = json.load(open('report.json'))
verdict = report.get('verdict', '')
points = [o.split(' ', 1)[1] for r in report.get('reasons', []) for o in r.get('objects', []) if o.startswith('differs ')]
undecided = [o for r in report.get('reasons', []) for o in r.get('objects', []) if not o.startswith('differs ')]
for point in points:
    print(point)
if verdict != 'INCONCLUSIVE' or not points or undecided or 'and 0 are not decided' not in json.dumps(report):
    sys.exit(f'cones: no complete list of differing points (verdict {verdict}, {len(undecided)} other objects)')
PY
