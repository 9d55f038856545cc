#!/bin/sh
# Runs from the repository root with FLOW_HOME set, as make kit-test does
set -u

out=build/kit_test
kit=$FLOW_HOME/platforms/asap7
failures=0
rm -rf $out/cases
mkdir -p $out/cases

# BAD INPUTS
grep -v -- "-layer M3 " $kit/setRC.tcl > $out/cases/setRC_without_M3.tcl
awk '/^Metal / { skip = ($2 == 6) } !skip' $kit/rcx_patterns.rules > $out/cases/rules_without_M6.rules
cat > $out/cases/settings_missing_lib.tcl <<TCL
source [file normalize flow/settings.tcl]
lappend slow_libs \$lib_dir/asap7sc7p5t_XOR_RVT_SS_nldm_000000.lib.gz
TCL

expect_failure() {
  name=$1
  message=$2
  shift 2
  if python3 flow/kit_update.py --out $out/cases/$name "$@" > $out/cases/$name.log 2>&1; then
    echo "FAIL $name: the update passed"
    failures=$((failures + 1))
  elif grep -q "$message" $out/cases/$name.log; then
    echo "ok   $name: $(tail -n 1 $out/cases/$name.log)"
  else
    echo "FAIL $name: no '$message' in $out/cases/$name.log"
    failures=$((failures + 1))
  fi
}

expect_failure missing_rc_layer "M3 of scale 'M1-M4=1.12' is missing from" --rc-file $out/cases/setRC_without_M3.tcl
expect_failure missing_rules_layer "M6 of scale 'M5-M7=1.08' is missing from" --rules $out/cases/rules_without_M6.rules
expect_failure missing_liberty "asap7sc7p5t_XOR_RVT_SS_nldm_000000.lib.gz is missing" --settings $out/cases/settings_missing_lib.tcl
expect_failure scale_without_layer "matches no layer" --scale M1-M4=1.12 --scale M12-M14=1.1
expect_failure malformed_scale "is not of the form" --scale M1-M4

# GOOD RUN
good=$out/cases/good
if python3 flow/kit_update.py --out $good > $good.log 2>&1 \
  && [ -s $good/banned_cells.txt ] && LC_ALL=C sort -c $good/banned_cells.txt \
  && grep -q "^ICGx1_ASAP7_75t_R$" $good/banned_cells.txt \
  && grep -q -- "-layer M2 .*-capacitance 2.06687E-01" $good/setRC.tcl \
  && grep -q -- "-layer M7 .*-capacitance 1.58792E-01" $good/setRC.tcl \
  && [ "$(grep -o -- '-resistance [^ ]*' $kit/setRC.tcl)" = "$(grep -o -- '-resistance [^ ]*' $good/setRC.tcl)" ] \
  && [ "$(wc -l < $kit/rcx_patterns.rules)" = "$(wc -l < $good/rcx_patterns.rules)" ]; then
  echo "ok   good run: $(head -n 1 $good.log | cut -c 1-40)..."
else
  echo "FAIL good run, see $good.log and $good"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "kit-test: $failures failed"
  exit 1
fi
echo "kit-test: passed"
