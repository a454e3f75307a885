#!/usr/bin/env bash
# Unit benches of qk_array and softmax at widths 32 and 16
set -euo pipefail

# Options: --quick (fewer vectors), --seed N; builds in $QK_BUILD

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${QK_BUILD:-/var/cache/seguidilla/qk/unit}"
seed=1
size=(--model-tests 2000 --qk-rows 1000 --products --queries 200 --sweep --chain-queries 40)
while [ $# -gt 0 ]; do
  case "$1" in
    --quick) size=(--model-tests 200 --qk-rows 100 --queries 20 --chain-queries 8) ;;
    --seed) seed="$2"; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

rtl="$root/rtl"
qk_files=("$rtl/seguidilla_pkg.sv" "$rtl/qk_carry_save_tree.sv"
  "$rtl/qk_leading_zero_count.sv" "$rtl/qk_prefix_adder.sv" "$rtl/qk_array.sv")
softmax_files=("$rtl/qk_carry_save_tree.sv" "$rtl/qk_leading_zero_count.sv" "$rtl/qk_prefix_adder.sv" "$rtl/exp_table.sv"
  "$rtl/softmax_score_convert.sv" "$rtl/softmax_running_sum.sv" "$rtl/softmax.sv")

mkdir -p "$build"
vectors="$build/vectors_$seed"
python3 "$root/tests/unit/qk/make_vectors.py" --out "$vectors" --seed "$seed" "${size[@]}"
read -r qk_rows softmax_rows chain_rows < "$vectors/counts"

passed=0
failed=0

# run_bench NAME WIDTH ROWS FILES...
run_bench() {
  local name=$1 width=$2 rows=$3
  shift 3
  local dir="$build/${name}_$width"
  local log="$build/${name}_$width.log"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module "$name" -GARRAY_WIDTH="$width" \
      --Mdir "$dir" -o "$name" "$@" "$root/tests/unit/qk/$name.sv" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL: $name width $width does not build"
    failed=$((failed + 1))
    return
  fi
  if "$dir/$name" +vectors="$vectors" +rows="$rows" > "$log.run" 2>&1 && grep -q "^PASS" "$log.run"; then
    grep "checked" "$log.run"
    passed=$((passed + 1))
  else
    grep -E "ERROR|checked|Error" "$log.run" | head -n 20
    echo "FAIL: $name width $width"
    failed=$((failed + 1))
  fi
}

for width in 32 16; do
  run_bench qk_array_tb "$width" "$qk_rows" "${qk_files[@]}"
  run_bench softmax_tb "$width" "$softmax_rows" "$rtl/seguidilla_pkg.sv" "${softmax_files[@]}"
  run_bench qk_softmax_tb "$width" "$chain_rows" "${qk_files[@]}" "${softmax_files[@]:3}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
