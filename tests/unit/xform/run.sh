#!/usr/bin/env bash
# ==============================================================================
# run.sh : transform unit benches in Verilator
# ==============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/xform/unit}
mkdir -p "$build"

# Vectors from the reference model
python3 "$root/tests/unit/xform/gen_vectors.py" --out "$root/tests/cases/xform"

# Behavioural clock gate cell for simulation only
cat > "$build/icg_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
CELL

rtl=(clock_gate mem_regfile dst_fwd_leaf dst_inv_leaf dct_odd_unit dct_odd_table dct_eo_table dct_tp_tracker dct_fwd_row dct_fwd_column dct_inv_column dct_inv_row fwd_xform inv_xform)
sources=()
for module in "${rtl[@]}"; do
  [ -f "$root/rtl/$module.sv" ] && sources+=("$root/rtl/$module.sv")
done
sources+=("$root/models/fakeregfile_64x64.v" "$build/icg_cell.v")

status=0
run() {
  local bench=$1; shift
  local name=$1; shift
  local dir="$build/$bench"
  if [ ! -x "$dir/V$bench" ]; then
    verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -Mdir "$dir" "${sources[@]}" "$root/tests/unit/xform/$bench.sv" \
      > "$dir.build.log" 2>&1 || { echo "FAIL $name (build, see $dir.build.log)"; status=1; return; }
  fi
  if (cd "$root" && "$dir/V$bench" +cases=tests/cases/xform "$@" > "$build/$name.log" 2>&1); then
    echo "PASS $name: $(grep -E 'checked|per cycle' "$build/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL $name (see $build/$name.log)"
    status=1
  fi
}

rm -rf "$build"/tb_*
run tb_fwd_xform fwd_random_stalls +stall=30 +gaps=1 "$@"
run tb_fwd_xform fwd_heavy_stalls +stall=70 +gaps=1 "$@"
run tb_fwd_xform fwd_large_sustained +set=large +stall=0 +gaps=0 "$@"
run tb_fwd_xform fwd_small_sustained +set=small +stall=0 +gaps=0 "$@"
run tb_fwd_xform fwd_mixed_sustained +stall=0 +gaps=0 "$@"
run tb_fwd_xform fwd_resets_in_traffic +stall=30 +gaps=1 +reset_at=2500 "$@"
run tb_inv_xform inv_random_stalls +stall=30 +gaps=1 "$@"
run tb_inv_xform inv_heavy_stalls +stall=70 +gaps=1 "$@"
run tb_inv_xform inv_large_sustained +set=large +stall=0 +gaps=0 "$@"
run tb_inv_xform inv_small_sustained +set=small +stall=0 +gaps=0 "$@"
run tb_inv_xform inv_mixed_sustained +stall=0 +gaps=0 "$@"
run tb_inv_xform inv_resets_in_traffic +stall=30 +gaps=1 +reset_at=2500 "$@"
exit $status
