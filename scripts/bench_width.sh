#!/usr/bin/env bash
# Top-level bench with another ARRAY_WIDTH as default: scripts/bench_width.sh WIDTH
set -euo pipefail

width="${1:?usage: scripts/bench_width.sh WIDTH}"
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/bench_w$width"
cd "$root"

top="$(jq -r .top design.json)"
bench_top="$(jq -r .bench.top design.json)"
timescale="$(jq -r '.bench.timescale // "1ns/1ps"' design.json)"
period_ns="$(jq -r '.clocks[0].period_ns' design.json)"
mapfile -t rtl_files < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)

# Copy of the sources with the width as default: the top's parameter, or the package
# constant it takes its default from, and the bench's shipped width
rm -rf "$out"
mkdir -p "$out/rtl" "$out/tb"
cp "${rtl_files[@]}" "$out/rtl/"
cp "${bench_files[@]}" "$out/tb/"
sed -i -E "s/^(\s*parameter int ARRAY_WIDTH = )[0-9]+/\1$width/" "$out/rtl/$top.sv"
sed -i -E "s/^(\s*localparam int ARRAY_WIDTH_DEFAULT = )[0-9]+/\1$width/" "$out"/rtl/*.sv
sed -i -E "s/^(\s*localparam int SHIPPED_ARRAY_WIDTH = )[0-9]+/\1$width/" "$out"/tb/*.sv
if ! grep -Eq "^\s*(parameter|localparam) int ARRAY_WIDTH(_DEFAULT)? = $width\b" "$out/rtl/$top.sv" "$out"/rtl/*pkg*.sv; then
  echo "FAIL: no ARRAY_WIDTH default found to set"
  exit 1
fi

# Build as signoff does; the clock gate cell takes the unit tests' model
sources=("${rtl_files[@]/#/$out/}" "${bench_files[@]/#/$out/}")
verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -I"$out/tb" -I"$out/rtl" \
  "${sources[@]}" tb/models/*.sv tests/unit/infra/ICGx1_ASAP7_75t_L.sv > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "FAIL: verilator, see $out/build.log"
  exit 1
}
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "FAIL: C++ build, see $out/build.log"
  exit 1
}

# Every run of design.json must end with BENCH PASS
status=0
for index in "${!runs[@]}"; do
  log="$out/run$index.log"
  # shellcheck disable=SC2086
  if "$out/obj/bench" +verilator+seed+1 ${runs[$index]} "+period_ns=$period_ns" > "$log" 2>&1 \
    && [ "$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "PASS ${runs[$index]}"
  else
    echo "FAIL ${runs[$index]} (see $log)"
    grep -m 3 -E "^ERROR|%Error" "$log" | cut -c 1-200 || true
    status=1
  fi
  grep "^FIGURE" "$log" | sed 's/^/  /' || true
done

# Throughput at this width, scaled to width 32
shown_width="$(grep -h "^FIGURE array_width" "$out"/run*.log | head -n 1 | awk '{print $3}')"
cube_cycles="$(grep -h "^FIGURE cube_cycles" "$out"/run*.log | head -n 1 | awk '{print $3}')"
if [ "$shown_width" != "$width" ] || [ -z "$cube_cycles" ]; then
  echo "FAIL: the runs printed array_width '$shown_width' and cube_cycles '$cube_cycles'"
  exit 1
fi
echo "cube_cycles $cube_cycles at width $width: cube_cycles * $width / 32 = $((cube_cycles * width / 32)) (goal 14500)"
exit $status
