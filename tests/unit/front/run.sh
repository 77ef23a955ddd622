#!/bin/bash
# ==============================================================================
# run.sh : front-end unit benches (neighbour store, reference builder, predictor)
# ==============================================================================
#
# Generates the vectors from the reference model, builds each bench with
# Verilator and runs it. Exits non-zero on any failure.
# Usage: tests/unit/front/run.sh [seed]

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/front
seed=${1:-1}
mkdir -p "$out"

python3 "$here/gen_front_cases.py" "$out/vectors" "$seed"
leaf_cases=$(awk '$1 == "pred4" {print $2}' "$out/vectors/counts.txt")
block_cases=$(awk '$1 == "pred16" {print $2}' "$out/vectors/counts.txt")

common=(
  "$root/rtl/clock_gate.sv"
  "$here/ICGx1_ASAP7_75t_R.sv"
)

status=0
total_passed=0
total_failed=0

run_bench() {
  local name=$1
  shift
  local log=$out/$name.log
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module "$name" -Mdir "$out/$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed (see $out/$name.build.log)"
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  if ! timeout 1200 "$out/$name/$name" "${plusargs[@]}" > "$log" 2>&1; then
    status=1
  fi
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "$name: no result line (see $log)"
    total_failed=$((total_failed + 1))
    status=1
    return
  fi
  echo "$name: $line"
  total_passed=$((total_passed + $(echo "$line" | awk '{print $1}')))
  total_failed=$((total_failed + $(echo "$line" | awk '{print $3}')))
  if [ "$(echo "$line" | awk '{print $3}')" != "0" ]; then
    grep -m 10 -E 'Error' "$log" || true
    status=1
  fi
}

plusargs=("+vectors=$out/vectors" "+leaf_cases=$leaf_cases" "+block_cases=$block_cases" "+seed=$seed")
run_bench pred_tb "${common[@]}" "$root/rtl/ref_build.sv" "$root/rtl/intra_pred.sv" "$here/pred_tb.sv"

plusargs=("+vectors=$out/vectors" "+seed=$seed")
run_bench nbr_tb "${common[@]}" "$root/rtl/mem_line.sv" "$root/models/fakeram_256x128.v" \
  "$root/rtl/nbr_store.sv" "$root/rtl/ref_build.sv" "$root/rtl/intra_pred.sv" "$here/nbr_tb.sv"

echo "$total_passed passed, $total_failed failed"
exit $status
