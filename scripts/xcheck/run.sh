#!/usr/bin/env bash
# Four-state reset check of the synthesized netlist with Icarus Verilog
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/xcheck"
netlist="$root/build/flow/results/asap7/seguidilla_attn/base/1_synth.v"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cd "$root"
mkdir -p "$out"

# Netlist of the current RTL; a synthesis already running is waited for
stale=0
if [ ! -f "$netlist" ]; then
  stale=1
else
  for file in $(jq -r '.files[]' design.json); do
    if [ "$file" -nt "$netlist" ]; then
      stale=1
    fi
  done
fi
if [ "$stale" = 1 ]; then
  while pgrep -f "$FLOW_HOME/scripts/synth" > /dev/null; do
    echo "xcheck: waiting for the running synthesis"
    sleep 30
  done
  make --no-print-directory synth FLOW_THREADS=4
fi

# Kit models come in the RVT flavour only; the other flavours have the same functions
cells=()
for flavour in $(grep -oE "_ASAP7_75t_[A-Z]+ " "$netlist" | sort -u | sed -E 's/_ASAP7_75t_([A-Z]+) /\1/'); do
  cat "$kit"/asap7sc7p5t_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/cells_$flavour.v"
  cells+=("$out/cells_$flavour.v")
done

# Icarus cannot call a package function by its scoped name, so the copies of the macro
# models leave out the bench's probe calls (they only record access times)
for model in tb/models/*.sv; do
  sed '/tb_probe_pkg::/d' "$model" > "$out/$(basename "$model")"
done

# Build and run
if ! iverilog -g2012 -o "$out/sim" -s xcheck_tb "$out"/fakeram*.sv "${cells[@]}" "$netlist" \
  tests/xcheck/xcheck_tb.sv > "$out/build.log" 2>&1; then
  grep -v "warning" "$out/build.log" | head -n 20
  echo "XCHECK FAIL: Icarus could not build the netlist, see $out/build.log"
  exit 1
fi
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
grep -m 10 -E "^(X at|read)" "$out/run.log" || true
if ! grep -q "^XCHECK PASS" "$out/run.log"; then
  grep -m 1 "XCHECK FAIL" "$out/run.log" || echo "XCHECK FAIL: the simulation did not finish"
  echo "see $out/run.log"
  exit 1
fi
grep "^XCHECK PASS" "$out/run.log"
