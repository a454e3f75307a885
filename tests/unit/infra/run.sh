#!/usr/bin/env bash
# Infrastructure unit tests: each bench must pass, and each mutant must be reported by its check
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-/var/cache/seguidilla/infra}"
mkdir -p "$build"
status=0

# Sources of each bench, relative to the source tree; the bench file itself stays in this folder
infra_sources=(rtl/reset_sync.sv rtl/sync_bit.sv rtl/apb_regs.sv rtl/core_cdc.sv)
wrappers_sources=(tb/tb_probe_pkg.sv tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv
                  tb/models/fakeram_256x128.sv rtl/sram_ring_bank.sv rtl/sram_query.sv
                  rtl/sram_output.sv rtl/gated_register.sv rtl/clock_gate.sv)

sources_of() {
  if [ "$1" = "infra" ]; then
    echo "${infra_sources[@]}"
  else
    echo "${wrappers_sources[@]}"
  fi
}

# Build one bench from a source tree
build_bench() {
  local bench="$1"
  local tree="$2"
  local out="$3"
  local files=()
  rm -rf "$out"
  for f in $(sources_of "$bench"); do
    files+=("$tree/$f")
  done
  if [ "$bench" = "wrappers" ]; then
    files+=("$here/ICGx1_ASAP7_75t_L.sv")
  fi
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --output-split-cfuncs 0 \
    --top-module "tb_$bench" --Mdir "$out" -o "tb_$bench" \
    "${files[@]}" "$here/tb_$bench.sv" > "$out.log" 2>&1
}

# Passing runs: the crossing bench at three clock relations, the wrapper bench once
clock_relations=("+pclk_period=10.0 +pclk_offset=0.3" "+pclk_period=10.037 +pclk_offset=4.1" "+pclk_period=9.973 +pclk_offset=7.7")
for bench in infra wrappers; do
  if ! build_bench "$bench" "$root" "$build/good_$bench"; then
    echo "FAIL build of tb_$bench: see $build/good_$bench.log"
    exit 1
  fi
done
for relation in "${clock_relations[@]}"; do
  # shellcheck disable=SC2086
  "$build/good_infra/tb_infra" $relation > "$build/run_infra.log" 2>&1
  if grep -q "^INFRA PASS" "$build/run_infra.log"; then
    echo "PASS tb_infra $relation"
  else
    echo "FAIL tb_infra $relation"
    grep -E "CHECK FAIL|INFRA" "$build/run_infra.log" | head -20
    status=1
  fi
done
"$build/good_wrappers/tb_wrappers" > "$build/run_wrappers.log" 2>&1
if grep -q "^WRAPPERS PASS" "$build/run_wrappers.log"; then
  echo "PASS tb_wrappers"
else
  echo "FAIL tb_wrappers"
  grep -E "CHECK FAIL|WRAPPERS" "$build/run_wrappers.log" | head -20
  status=1
fi

# Mutants: bench @ file @ original text @ replacement @ check that must report it @ plusargs
mutants=(
  "infra@rtl/apb_regs.sv@write_error = pwdata[0] & (pwdata[1] | status_busy);@write_error = pwdata[0] & pwdata[1];@start_while_busy@"
  "infra@rtl/apb_regs.sv@assign read_error = ~(@assign read_error = 1'b0 & ~(@pslverr_rules@"
  "infra@rtl/apb_regs.sv@write_error = status_busy | extent_field_zero;@write_error = status_busy;@extent_rules@"
  "infra@rtl/apb_regs.sv@assign status_busy = start_handshake |@assign status_busy = start_ack_sync |@busy_first_read@"
  "infra@rtl/apb_regs.sv@assign done_count_hold = core_rst_flag_sync | start_handshake;@assign done_count_hold = core_rst_flag_sync;@count_cleared_at_start@"
  "infra@rtl/apb_regs.sv@assign pready = ~prst;@assign pready = 1'b1;@pready_in_reset,access_in_apb_reset@"
  "infra@rtl/apb_regs.sv@localparam logic [23:0] EXTENT_RESET = 24'h010101;@localparam logic [23:0] EXTENT_RESET = 24'h010102;@reset_values@"
  "infra@rtl/apb_regs.sv@      write_error = status_busy | extent_field_zero;@      write_error = extent_field_zero;@extent_while_busy@"
  "infra@rtl/apb_regs.sv@& pwdata[1] & status_busy & ~abort_handshake;@& pwdata[1] & ~abort_handshake;@abort_idle@"
  "infra@rtl/apb_regs.sv@      abort_req <= 1'b0;\n    end else if (flag_rise) begin@      abort_req <= 1'b1;\n    end else if (flag_rise) begin@apb_reset@"
  "infra@rtl/apb_regs.sv@assign flag_rise = core_rst_flag_sync & ~rst_flag_ack;@assign flag_rise = core_rst_flag_sync;@start_during_core_reset@"
  "infra@rtl/core_cdc.sv@      core_rst_flag <= 1'b0;@      core_rst_flag <= 1'b1;@start_after_core_reset@"
  "infra@rtl/core_cdc.sv@      walk_extent <= cfg_extent_async;@      walk_extent <= ~cfg_extent_async;@extent_capture@"
  "infra@rtl/core_cdc.sv@walk_abort <= abort_pending & (walk_busy | walk_start);@walk_abort <= 1'b0;@abort_handshake@"
  "infra@rtl/core_cdc.sv@done_count_gray <= done_count ^ (done_count >> 1);@done_count_gray <= done_count;@done_count_final@"
  "infra@rtl/core_cdc.sv@if ((rst && core_rst_flag) || walk_start) begin@if (walk_start) begin@core_reset@"
  "infra@rtl/apb_regs.sv@end else if (abort_pending && !start_req && !abort_ack_seen) begin@end else if (abort_pending && !abort_ack_seen) begin@abort_during_core_reset@"
  "infra@rtl/apb_regs.sv@assign core_busy_seen = busy_sync & ~core_rst_flag_sync;@assign core_busy_seen = busy_sync | core_rst_flag_sync;@status_in_core_reset@"
  "infra@rtl/apb_regs.sv@assign status_aborting = status_busy & (@assign status_aborting = (@aborting_without_busy@"
  "infra@rtl/core_cdc.sv@assign requests_open = ~core_rst_flag & ~rst_flag_ack_sync;@assign requests_open = 1'b1;@core_reset_no_restart,core_reset_restart@"
  "infra@rtl/core_cdc.sv@ | (delivery_hold != 5'd0);@;@busy_after_last_count@"
  "infra@rtl/core_cdc.sv@walk_aborting | walk_abort | (aborting_out & busy_out);@walk_aborting | walk_abort;@aborting_until_idle@"
  "infra@rtl/core_cdc.sv@      start_ack <= 1'b1;@      start_ack <= 1'b0;@start_once@"
  "infra@rtl/reset_sync.sv@    sync_stage2 <= sync_stage1;@    sync_stage2 <= ~rst_n_in;@reset_sync_timing@"
  "infra@rtl/reset_sync.sv@assign rst_out = test_mode ? ~rst_n_in : sync_stage2;@assign rst_out = sync_stage2;@reset_bypass@"
  "infra@none@@@gray_count@+binary_crossing"
  "wrappers@tb/models/fakeram7_256x256.sv@memory[addr_in] <= wd_in;@memory[addr_in] <= wd_in | memory[addr_in];@write_replaces@"
  "wrappers@tb/models/fakeram7_256x256.sv@rd_out <= memory[addr_in];@rd_out <= we_in ? wd_in : memory[addr_in];@write_returns_old_word@"
  "wrappers@tb/models/fakeram7_256x256.sv@    if (ce_in) begin@    rd_out <= 'x;\n    if (ce_in) begin@read_hold@"
  "wrappers@tb/models/fakeram7_256x256.sv@if (in_k_ring && !we_in@if (!we_in@probe_k_ring@"
  "wrappers@tb/models/fakeram_256x128.sv@record_obuf_write({24'd0, addr_in});@record_obuf_write(32'd0);@probe_obuf@"
  "wrappers@rtl/sram_ring_bank.sv@(negedge clk)@(posedge clk)@probe_k_ring,enables_fall_ring@"
  "wrappers@rtl/sram_output.sv@.wd_in   (wdata_fall)@.wd_in   (~wdata_fall)@query_output_round_trip@"
  "wrappers@rtl/clock_gate.sv@.SE   (test_enable)@.SE   (1'b0)@clock_gate@"
  "wrappers@rtl/clock_gate.sv@.ENA  (enable)@.ENA  (1'b1)@clock_gate@"
  "wrappers@rtl/sram_ring_bank.sv@(negedge clk) begin\n    ce_fall <= ce;\n    we_fall <= we;\n  end\n\n  gated_register #(\n    .WIDTH   (8),\n    .FALLING (1'b1)\n  ) u_address (\n    .clk         (clk),\n    .enable      (access_next),\n    .test_enable (test_enable),\n    .d           (addr),\n    .q           (addr_fall)\n  );@(negedge clk) begin\n  end\n\n  gated_register #(\n    .WIDTH   (10),\n    .FALLING (1'b1)\n  ) u_address (\n    .clk         (clk),\n    .enable      (access_next),\n    .test_enable (test_enable),\n    .d           ({ce, we, addr}),\n    .q           ({ce_fall, we_fall, addr_fall})\n  );@enables_fall_ring@"
  "wrappers@rtl/sram_query.sv@(negedge clk) begin\n    ce_fall <= ce;\n    we_fall <= we;\n  end\n\n  gated_register #(\n    .WIDTH   (6),\n    .FALLING (1'b1)\n  ) u_address (\n    .clk         (clk),\n    .enable      (access_next),\n    .test_enable (test_enable),\n    .d           (addr),\n    .q           (addr_fall)\n  );\n\n  gated_register #(\n    .WIDTH   (256),\n    .FALLING (1'b1)\n  ) u_write_data (\n    .clk         (clk),\n    .enable      (write_next),\n    .test_enable (test_enable),\n    .d           (wdata),\n    .q           (wdata_fall)\n  );@(negedge clk) begin\n  end\n\n  gated_register #(\n    .WIDTH   (8),\n    .FALLING (1'b1)\n  ) u_address (\n    .clk         (clk),\n    .enable      (access_next),\n    .test_enable (test_enable),\n    .d           ({ce, we, addr}),\n    .q           ({ce_fall, we_fall, addr_fall})\n  );\n\n  gated_register #(\n    .WIDTH   (256),\n    .FALLING (1'b1)\n  ) u_write_data (\n    .clk         (clk),\n    .enable      (write_next),\n    .test_enable (test_enable),\n    .d           (wdata),\n    .q           (wdata_fall)\n  );@enables_fall_query@"
  "wrappers@rtl/sram_output.sv@(negedge clk) begin\n    ce_fall <= ce;\n    we_fall <= we;\n  end\n\n  gated_register #(\n    .WIDTH   (8),\n    .FALLING (1'b1)\n  ) u_address (\n    .clk         (clk),\n    .enable      (access_next),\n    .test_enable (test_enable),\n    .d           (addr),\n    .q           (addr_fall)\n  );@(negedge clk) begin\n  end\n\n  gated_register #(\n    .WIDTH   (10),\n    .FALLING (1'b1)\n  ) u_address (\n    .clk         (clk),\n    .enable      (access_next),\n    .test_enable (test_enable),\n    .d           ({ce, we, addr}),\n    .q           ({ce_fall, we_fall, addr_fall})\n  );@enables_fall_output@"
  "wrappers@rtl/sram_ring_bank.sv@.enable      (write_next)@.enable      (1'b1)@write_data_held@"
  "wrappers@rtl/sram_query.sv@.enable      (access_next)@.enable      (1'b1)@address_held@"
)

# One mutant: build, run, and require its check to fail
run_mutant() {
  local index="$1"
  local bench file original replacement check plusargs
  IFS='@' read -r bench file original replacement check plusargs <<< "${mutants[$((index - 1))]}"
  local tree="$build/mutant$index/tree"
  rm -rf "$build/mutant$index"
  for f in $(sources_of "$bench"); do
    mkdir -p "$(dirname "$tree/$f")"
    cp "$root/$f" "$tree/$f"
  done
  if [ "$file" != "none" ]; then
    if ! python3 -c '
import sys
path, original, replacement = sys.argv[1:4]
original = original.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
' "$tree/$file" "$original" "$replacement"; then
      echo "FAIL mutant $index ($check): substitution did not apply"
      return
    fi
  fi
  if ! build_bench "$bench" "$tree" "$build/mutant$index/obj"; then
    echo "FAIL mutant $index ($check): build failed"
    return
  fi
  # shellcheck disable=SC2086
  "$build/mutant$index/obj/tb_$bench" $plusargs > "$build/mutant$index/run.log" 2>&1
  local name
  for name in ${check//,/ }; do
    if ! grep -q "CHECK FAIL $name:" "$build/mutant$index/run.log"; then
      echo "FAIL mutant $index not caught by $name"
      return
    fi
  done
  echo "PASS mutant $index caught by $check"
}

# Two mutants at a time, two compile jobs each
count=${#mutants[@]}
for ((index = 1; index <= count; index += 2)); do
  run_mutant "$index" > "$build/mutant$index.result" &
  if [ $((index + 1)) -le "$count" ]; then
    run_mutant $((index + 1)) > "$build/mutant$((index + 1)).result" &
  fi
  wait
done
for ((index = 1; index <= count; index++)); do
  cat "$build/mutant$index.result"
  if ! grep -q "^PASS" "$build/mutant$index.result"; then
    status=1
  fi
done

exit $status
