#!/usr/bin/env bash
# Output-path unit tests: arithmetic benches, chain runs at both widths, then each mutant must fail
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-/var/cache/seguidilla/pv}"
seed="${SEED:-1}"
mkdir -p "$build"
status=0

# Vectors from the model: our own corner-heavy sets and the model's unit vectors
if ! python3 "$here/make_vectors.py" "$build/vectors" --seed "$seed" > "$build/vectors.log" 2>&1; then
  echo "FAIL vectors: see $build/vectors.log"
  exit 1
fi
for unit in pv normalizer; do
  if ! python3 "$root/model/unit_vectors.py" "$unit" --count 50000 --seed "$seed" --out "$build/vectors/model_$unit.txt" \
      >> "$build/vectors.log" 2>&1; then
    echo "FAIL model vectors $unit: see $build/vectors.log"
    exit 1
  fi
done

chain_sources=(rtl/seguidilla_pkg.sv rtl/pv_dot16.sv rtl/fp32_acc.sv rtl/pv_array.sv rtl/sram_output.sv
  rtl/out_buffer.sv rtl/bf16_divider.sv rtl/normalizer.sv rtl/result_port.sv rtl/gated_register.sv
  rtl/clock_gate.sv)
chain_models=(tb/tb_probe_pkg.sv tb/models/fakeram_256x128.sv tests/unit/infra/ICGx1_ASAP7_75t_L.sv)

# Build one bench: name, top module, source tree, output folder, extra options
build_bench() {
  local top="$1"
  local tree="$2"
  local out="$3"
  shift 3
  local files=()
  case "$top" in
    fp32_acc_tb) files=("$tree/rtl/fp32_acc.sv") ;;
    pv_lane_tb) files=("$tree/rtl/pv_dot16.sv" "$tree/rtl/fp32_acc.sv") ;;
    bf16_divider_tb) files=("$tree/rtl/bf16_divider.sv") ;;
    pv_chain_tb)
      for f in "${chain_sources[@]}"; do
        files+=("$tree/$f")
      done
      for f in "${chain_models[@]}"; do
        files+=("$root/$f")
      done
      ;;
  esac
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$out" -o bench "$@" \
    "${files[@]}" "$here/$top.sv" > "$out.log" 2>&1
}

# Run one bench and look for its pass line: binary, pass pattern, log, plusargs
run_bench() {
  local binary="$1"
  local pattern="$2"
  local log="$3"
  shift 3
  "$binary" "$@" > "$log" 2>&1
  grep -q "$pattern" "$log"
}

# Passing runs
runs=(
  "fp32_acc_tb@@ACC PASS@+vectors=$build/vectors/acc.hex"
  "bf16_divider_tb@@DIV PASS@+vectors=$build/vectors/div.hex"
  "bf16_divider_tb@@DIV PASS@+vectors=$build/vectors/model_normalizer.txt"
  "pv_lane_tb@@LANE PASS@+vectors=$build/vectors/model_pv.txt"
  "pv_chain_tb@-GARRAY_WIDTH=32@CHAIN PASS@+vectors=$build/vectors +ready_mode=0 +stall_percent=0"
  "pv_chain_tb@-GARRAY_WIDTH=32@CHAIN PASS@+vectors=$build/vectors +ready_mode=1 +seed=$seed"
  "pv_chain_tb@-GARRAY_WIDTH=32@CHAIN PASS@+vectors=$build/vectors +ready_mode=1 +reset_at=5000 +seed=$seed"
  "pv_chain_tb@-GARRAY_WIDTH=16@CHAIN PASS@+vectors=$build/vectors +ready_mode=0 +stall_percent=0"
  "pv_chain_tb@-GARRAY_WIDTH=16@CHAIN PASS@+vectors=$build/vectors +ready_mode=1 +seed=$seed"
  "pv_chain_tb@-GARRAY_WIDTH=16@CHAIN PASS@+vectors=$build/vectors +ready_mode=1 +reset_at=9000 +seed=$seed"
)
declare -A built
index=0
for entry in "${runs[@]}"; do
  IFS='@' read -r top options pattern plusargs <<< "$entry"
  index=$((index + 1))
  obj="$build/${top}${options//[^0-9]/}"
  if [ -z "${built[$obj]:-}" ]; then
    # shellcheck disable=SC2086
    if ! build_bench "$top" "$root" "$obj" $options; then
      echo "FAIL build $top $options: see $obj.log"
      status=1
      continue
    fi
    built[$obj]=1
  fi
  # shellcheck disable=SC2086
  if run_bench "$obj/bench" "$pattern" "$build/run$index.log" $plusargs; then
    echo "PASS $top $options $plusargs $(grep -h '^FIGURE' "$build/run$index.log" | tr '\n' ' ')"
  else
    echo "FAIL $top $options $plusargs"
    grep -E "CHECK FAIL|FAIL" "$build/run$index.log" | head -10
    status=1
  fi
done

# Mutants: file@original@replacement@bench@options@check that must report it@plusargs
acc="+vectors=$build/vectors/acc.hex"
div="+vectors=$build/vectors/div.hex"
chain="+vectors=$build/vectors"
mutants=(
  "rtl/fp32_acc.sv@      addend_q <= {aligned, sticky};@      addend_q <= {aligned, 1'b0};@fp32_acc_tb@@acc vector@$acc"
  "rtl/fp32_acc.sv@assign addend_zero = old_zero ||@assign addend_zero =@fp32_acc_tb@@acc vector@$acc"
  "rtl/fp32_acc.sv@    end else if (sum_zero) begin@    end else if (1'b0) begin@fp32_acc_tb@@acc vector@$acc"
  "rtl/bf16_divider.sv@assign increment = round_bit && (sticky || kept[0]);@assign increment = round_bit;@bf16_divider_tb@@div vector@$div"
  "rtl/bf16_divider.sv@shift_5q <= subnormal ? 4'(10'd2 - exponent_4q) : 4'd1;@shift_5q <= 4'd1;@bf16_divider_tb@@div vector@$div"
  "rtl/pv_dot16.sv@assign v_nan = (v_code[6:0] == 7'h7F);@assign v_nan = 1'b0;@pv_chain_tb@-GARRAY_WIDTH=32@pv_write@$chain +stall_percent=0"
  "rtl/pv_dot16.sv@    assign term[key] = {3'd0, !negative_q[key],@    assign term[key] = {3'd0, negative_q[key],@pv_lane_tb@@lane sum@+vectors=$build/vectors/model_pv.txt"
  "rtl/pv_array.sv@    if (read_return[2]) begin@    if (read_return[1]) begin@pv_chain_tb@-GARRAY_WIDTH=32@pv_write@$chain +stall_percent=0"
  "rtl/pv_array.sv@  localparam int ACCUMULATE_STAGE = 4;@  localparam int ACCUMULATE_STAGE = 3;@pv_chain_tb@-GARRAY_WIDTH=16@pv_write@$chain +stall_percent=0"
  "rtl/out_buffer.sv@assign nm_rd_grant = nm_rd_req && parity &&@assign nm_rd_grant = nm_rd_req &&@pv_chain_tb@-GARRAY_WIDTH=16@obuf_read_parity@$chain +stall_percent=0"
  "rtl/normalizer.sv@assign nm_rd_req = row_pending && (read_word[0] || beat_credit);@assign nm_rd_req = row_pending;@pv_chain_tb@-GARRAY_WIDTH=32@beat@$chain +ready_mode=1"
  "rtl/normalizer.sv@    if (return_valid[1] && return_first[1]) begin@    if (return_valid[0] && return_first[0]) begin@pv_chain_tb@-GARRAY_WIDTH=32@beat@$chain +stall_percent=0"
  "rtl/normalizer.sv@  assign busy = row_pending ||@  assign busy =@pv_chain_tb@-GARRAY_WIDTH=32@timeout@$chain +ready_mode=1"
  "rtl/pv_array.sv@  assign busy = stages_busy ||@  assign busy =@pv_chain_tb@-GARRAY_WIDTH=32@pv_write@$chain +stall_percent=0"
)
index=0
for mutant in "${mutants[@]}"; do
  IFS='@' read -r file original replacement top options check plusargs <<< "$mutant"
  index=$((index + 1))
  tree="$build/mutant$index/tree"
  rm -rf "$build/mutant$index"
  mkdir -p "$tree/rtl"
  cp "$root"/rtl/*.sv "$tree/rtl/"
  before="$(md5sum < "$tree/$file")"
  pattern="$(printf '%s' "$original" | sed 's/[][\/.*^$]/\\&/g')"
  substitute="$(printf '%s' "$replacement" | sed 's/[\/&]/\\&/g')"
  sed -i "s/$pattern/$substitute/" "$tree/$file"
  if [ "$before" = "$(md5sum < "$tree/$file")" ]; then
    echo "FAIL mutant $index ($check): substitution did not apply"
    status=1
    continue
  fi
  # shellcheck disable=SC2086
  if ! build_bench "$top" "$tree" "$build/mutant$index/obj" $options; then
    echo "FAIL mutant $index ($check): build failed"
    status=1
    continue
  fi
  # shellcheck disable=SC2086
  "$build/mutant$index/obj/bench" $plusargs > "$build/mutant$index/run.log" 2>&1
  if grep -q "CHECK FAIL.*$check" "$build/mutant$index/run.log"; then
    echo "PASS mutant $index caught by $check"
  else
    echo "FAIL mutant $index not caught by $check"
    grep -E "CHECK FAIL|PASS|FAIL" "$build/mutant$index/run.log" | head -5
    status=1
  fi
done

exit $status
