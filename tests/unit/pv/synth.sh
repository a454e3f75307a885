#!/usr/bin/env bash
# Output-path units synthesized alone at the slow corner: cell counts and worst register-to-register slack
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-/var/cache/seguidilla/pv}/synth"
period_ps=889
uncertainty_ps=25
res_ready_delay_ps=355
mkdir -p "$build/lib"
status=0

# Slow-corner LVT libraries, unpacked into the build folder
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  if [ ! -s "$build/lib/asap7sc7p5t_$name.lib" ]; then
    zcat "$nldm/asap7sc7p5t_$name.lib.gz" > "$build/lib/asap7sc7p5t_$name.lib"
  fi
  libs+=("$build/lib/asap7sc7p5t_$name.lib")
done
seq_lib="$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
ram_lib="$nldm/fakeram_256x128.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

# Mapping as in the block flow: Kogge-Stone carry chains, ABC speed script against the period
adder_map="$FLOW_HOME/platforms/common/lcu_kogge_stone.v"
abc_script="$FLOW_HOME/scripts/abc_speed.script"
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$build/abc.constr"

# Unit: top, parameter override, sources
units=(
  "pv_array@ARRAY_WIDTH=32@rtl/seguidilla_pkg.sv rtl/pv_dot16.sv rtl/fp32_acc.sv rtl/pv_array.sv"
  "pv_array@ARRAY_WIDTH=16@rtl/seguidilla_pkg.sv rtl/pv_dot16.sv rtl/fp32_acc.sv rtl/pv_array.sv"
  "out_buffer@@rtl/gated_register.sv rtl/clock_gate.sv rtl/sram_output.sv rtl/out_buffer.sv"
  "normalizer@@rtl/bf16_divider.sv rtl/normalizer.sv"
  "result_port@@rtl/gated_register.sv rtl/clock_gate.sv rtl/result_port.sv"
  "bf16_divider@@rtl/bf16_divider.sv"
  "fp32_acc@@rtl/fp32_acc.sv"
  "pv_dot16@@rtl/pv_dot16.sv"
  "pv_north@@rtl/gated_register.sv rtl/clock_gate.sv rtl/sram_output.sv rtl/out_buffer.sv rtl/bf16_divider.sv rtl/normalizer.sv rtl/result_port.sv tests/unit/pv/pv_north.sv"
)

# Optional arguments select units by name (for example pv_array32 normalizer)
for entry in "${units[@]}"; do
  IFS='@' read -r top parameter sources <<< "$entry"
  name="$top${parameter//[^0-9]/}"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  out="$build/$name"
  mkdir -p "$out"
  files=()
  for f in $sources; do
    files+=("$root/$f")
  done
  slang_options="--top $top"
  if [ -n "$parameter" ]; then
    slang_options="$slang_options -G $parameter"
  fi
  abc_libs=""
  for lib in "${libs[@]}"; do
    abc_libs="$abc_libs -liberty $lib"
  done

  cat > "$out/synth.ys" <<EOF
read_liberty -lib $ram_lib
read_liberty -lib $seq_lib
read_slang $slang_options ${files[*]}
hierarchy -top $top
synth -top $top -flatten -noabc -extra-map $adder_map
opt -purge
dfflibmap -liberty $seq_lib $dont_use
opt
setundef -zero
abc -script $abc_script -D $period_ps -constr $build/abc.constr $abc_libs -liberty $seq_lib $dont_use
opt_clean -purge
rename -wire t:*DFF*
tee -o $out/stat.txt stat $abc_libs -liberty $seq_lib
write_verilog -noattr $out/netlist.v
EOF
  if ! yosys -q -l "$out/yosys.log" "$out/synth.ys" > /dev/null 2>&1; then
    echo "FAIL synth $name: see $out/yosys.log"
    status=1
    continue
  fi

  cat > "$out/sta.tcl" <<EOF
foreach lib {${libs[*]} $seq_lib $ram_lib} {
  read_liberty \$lib
}
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty $uncertainty_ps [get_clocks clk]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1 -format full
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_outputs] -digits 1 -format end
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -digits 1 -format end
if {[llength [get_ports -quiet res_ready]]} {
  set_input_delay -clock clk $res_ready_delay_ps [get_ports res_ready]
  report_checks -path_delay max -from [get_ports res_ready] -digits 1 -format full
}
puts "WORST [sta::worst_slack_cmd max]"
EOF
  if ! sta -no_init -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1; then
    echo "FAIL sta $name: see $out/sta.log"
    status=1
    continue
  fi
  cells="$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$out/stat.txt" | tail -1 | awk '{print $1}')"
  flops="$(grep -cE 'DFF|DHL|DLL' "$out/netlist.v")"
  slack="$(grep -m1 'slack' "$out/sta.log" | awk '{print $1}')"
  if [ -z "$slack" ]; then
    echo "FAIL sta $name: no register-to-register path reported, see $out/sta.log"
    status=1
    continue
  fi
  echo "$name cells $cells flops $flops reg-to-reg slack $slack ps"
  if grep -q "^Startpoint: res_ready" "$out/sta.log"; then
    port_slack="$(awk '/^Startpoint: res_ready/,/slack/' "$out/sta.log" | grep slack | awk '{print $1}')"
    port_slack="${port_slack:--1}"
    echo "$name res_ready (input delay $res_ready_delay_ps ps) slack $port_slack ps"
    if awk "BEGIN {exit !($port_slack < 0)}"; then
      status=1
    fi
  fi
  if awk "BEGIN {exit !($slack < 0)}"; then
    status=1
  fi
done

exit $status
