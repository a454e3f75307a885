#!/bin/bash
# Control-side unit tests: build the bench at both array widths and run the walks.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${CONTROL_BUILD:-/var/cache/seguidilla/control}
mkdir -p "$build"

# The project's macro wrappers with the macro simulation models, or the stand-ins in models/
macros=("$root/rtl/sram_ring_bank.sv" "$root/rtl/sram_query.sv" "$root/tb/tb_probe_pkg.sv"
  "$root/tb/models/fakeram7_256x256.sv" "$root/tb/models/fakeram7_64x256.sv")
macro_define=+define+MACRO_MODELS
for file in "${macros[@]}"; do
  if [ ! -f "$file" ]; then
    macros=("$here/models/sram_ring_bank.sv" "$here/models/sram_query.sv")
    macro_define=
    break
  fi
done
echo "macro wrappers: ${macros[*]}"

sources=("$root/rtl/seguidilla_pkg.sv")
for module in walker walker_stepper walker_offset_class walker_slot_allocator walker_scan_pointer sequencer fill_unit ring query_buffer; do
  sources+=("$root/rtl/$module.sv")
done
# Gated registers with the behavioural model of the kit's clock gate cell
gates=("$root/rtl/gated_register.sv" "$root/rtl/clock_gate.sv" "$root/tests/unit/infra/ICGx1_ASAP7_75t_L.sv")
sources+=("${gates[@]}" "${macros[@]}" "$here/control_tb.sv")

build_bench() {
  local width=$1
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $macro_define \
    -GARRAY_WIDTH="$width" --top-module control_tb \
    --Mdir "$build/obj_w$width" -o control_tb "${sources[@]}" > "$build/build_w$width.log" 2>&1
}

walk() {
  local name=$1
  shift
  python3 "$here/make_walk.py" "$build/walks/$name" --extent "$@"
}

passed=0
failed=0
run() {
  local name=$1
  local bench=$2
  shift 2
  if "$build/obj_$bench/"*_tb "$@" > "$build/$name.log" 2>&1 && grep -q "^TEST PASS" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E '^(walk|requests)' "$build/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log $build/$name.log)"
    grep -E "ERROR|TEST FAIL|^walk" "$build/$name.log" | head -8
  fi
}

fill_sources=("$root/rtl/fill_unit.sv" "$root/rtl/ring.sv" "$root/rtl/query_buffer.sv" "${gates[@]}" "${macros[@]}" "$here/fill_tb.sv")
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $macro_define --top-module fill_tb \
    --Mdir "$build/obj_fill" -o fill_tb "${fill_sources[@]}" > "$build/build_fill.log" 2>&1; then
  echo "FAIL build of fill_tb (log $build/build_fill.log)"
  tail -20 "$build/build_fill.log"
  echo "0 passed, 1 failed"
  exit 1
fi

for width in 32 16; do
  if ! build_bench "$width"; then
    echo "FAIL build at width $width (log $build/build_w$width.log)"
    tail -20 "$build/build_w$width.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

walk x1y1z1 1 1 1
walk x2y1z1 2 1 1
walk x1y2z1 1 2 1
walk x1y1z2 1 1 2
walk x2y2z2 2 2 2
walk x3y3z3 3 3 3
walk x4y3z2 4 3 2
walk x5y1z1 5 1 1
walk x1y4z3 1 4 3
walk x5x5z3 5 5 3
walk x3y2z2 3 2 2
walk x255y1z1 255 1 1
walk x1y2z255 1 2 255

w=$build/walks
run fill_directed fill
run extents_small w32 +walk0=$w/x1y1z1 +walk1=$w/x2y1z1 +walk2=$w/x1y2z1
run extents_axes w32 +walk0=$w/x1y1z2 +walk1=$w/x2y2z2 +walk2=$w/x5y1z1
run cube3_fast w32 +walk0=$w/x3y3z3 +fill_latency=0
run cube3_stalls w32 +walk0=$w/x3y3z3 +seed=7 +request_stall=60 +fill_gap=50 +fill_latency=200 +norm_delay=40 +norm_interval=90
run walk_4x3x2 w32 +walk0=$w/x4y3z2 +walk1=$w/x1y4z3 +seed=3 +fill_gap=20 +request_stall=20 +fill_latency=60
run abort_restart w32 +walk0=$w/x3y3z3 +abort0=9000 +walk1=$w/x2y2z2 +abort1=4300 +walk2=$w/x4y3z2 +abort2=30000 +seed=5 +fill_gap=30 +fill_latency=100
run abort_early w32 +walk0=$w/x4y3z2 +abort0=40 +walk1=$w/x3y3z3 +seed=11 +fill_latency=300
run interior w32 +walk0=$w/x5x5z3 +seed=2 +fill_gap=10 +fill_latency=50
run extent_255 w32 +walk0=$w/x255y1z1 +walk1=$w/x1y2z255 +seed=21 +fill_gap=10 +fill_latency=30
run width16 w16 +walk0=$w/x3y2z2 +walk1=$w/x1y1z1 +seed=4 +fill_gap=30 +request_stall=30 +fill_latency=80
run width16_abort w16 +walk0=$w/x3y3z3 +abort0=20001 +walk1=$w/x2y1z1 +seed=9

# Walks of the block-level cases, with their req.hex checked against the walk
for case in "$root"/tests/cases/*/; do
  [ -f "$case/req.hex" ] || continue
  name=$(basename "$case")
  if python3 "$here/make_walk.py" "$w/case_$name" --case "$case"; then
    run "case_$name" w32 +walk0=$w/case_$name +seed=13 +fill_gap=20 +fill_latency=40
  else
    failed=$((failed + 1))
    echo "FAIL case_$name: req.hex differs from the walk"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
