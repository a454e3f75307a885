#!/usr/bin/env bash
# Maps apb_regs and core_cdc alone to the ASAP7 LVT cells at the SS corner and reports their cells
set -eu
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-/var/cache/seguidilla/infra}/synth"
mkdir -p "$build"
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
liberty=()
for group in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 SEQ_LVT_SS_nldm_220123; do
  file="$(ls "$lib"/asap7sc7p5t_${group}.lib* | head -n 1)"
  case "$file" in
    *.gz) gunzip -c "$file" > "$build/$group.lib" ;;
    *) cp "$file" "$build/$group.lib" ;;
  esac
  liberty+=("$build/$group.lib")
done
abc_liberty=""
for file in "${liberty[@]}"; do
  abc_liberty="$abc_liberty -liberty $file"
done

for top in apb_regs core_cdc; do
  cat > "$build/$top.ys" <<SCRIPT
$(for file in "${liberty[@]}"; do printf 'read_liberty -lib %s\n' "$file"; done)
read_slang $root/rtl/sync_bit.sv $root/rtl/$top.sv --top $top
synth -top $top -flatten
dfflibmap -liberty $build/SEQ_LVT_SS_nldm_220123.lib
abc -D 10000 $abc_liberty
opt_clean
check -assert
stat $(for file in "${liberty[@]}"; do printf -- '-liberty %s ' "$file"; done)
write_verilog -noattr $build/$top.v
SCRIPT
  yosys -q -l "$build/$top.log" -s "$build/$top.ys" > /dev/null
  # Every cell must come from the kit
  if grep -E '\$_' "$build/$top.v" > /dev/null; then
    echo "FAIL $top: unmapped cells"
    exit 1
  fi
  cells="$(grep -E '^ +[0-9]+ +[0-9.]+ +cells$|Number of cells' "$build/$top.log" | tail -n 1)"
  echo "PASS $top mapped: $cells"
done
