#!/usr/bin/env bash
# ==============================================================================
# run.sh : build and run the back-end unit benches
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/backend
cases=$root/tests/cases/backend
out=$root/build/unit/backend
mkdir -p "$out"

passed=0
failed=0

# Regenerated cases must match the committed set
if python3 "$bench/gen_backend_cases.py" "$out/cases" > "$out/cases.log" 2>&1 \
   && diff -rq "$cases" "$out/cases" > "$out/cases_diff.log" 2>&1; then
  echo "PASS cases: committed cases match the reference model"
  passed=$((passed + 1))
else
  echo "FAIL cases: see $out/cases.log and $out/cases_diff.log"
  failed=$((failed + 1))
fi

# One bench a unit
for pair in quant_rate:quant_rate_tb dequant:dequant_tb recon_ssd:recon_ssd_tb beat_merge:beat_merge_tb; do
  unit=${pair%%:*}
  top=${pair##*:}
  work=$out/$unit
  mkdir -p "$work"
  sources=("$bench/$top.sv" "$root/rtl/$unit.sv")
  if [ "$unit" != beat_merge ]; then
    sources+=("$root/rtl/clock_gate.sv" "$bench/ICGx1_ASAP7_75t_R.sv")
  fi
  if ! verilator --binary --timing -j 4 -Wall -Wno-fatal --top-module "$top" -Mdir "$work/obj" \
         "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "FAIL $unit: build, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi
  if timeout 300 "$work/obj/V$top" +cases="$cases" > "$work/run.log" 2>&1 && grep -q "$top: PASS" "$work/run.log"; then
    echo "PASS $unit: $(grep "checked" "$work/run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $unit: see $work/run.log"
    grep -m 10 "ERROR\|FAIL" "$work/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
