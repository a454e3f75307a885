#!/bin/bash
# Grid trial (pdn_trial.tcl) and the project's IR estimate on its database.
#   runs/trials/query_buffer_feed/run.sh VARIANT DATABASE POWER_TABLE OUT_DIR
# DATABASE is a routed database of the flow (final/seguidilla_attn.odb), POWER_TABLE the
# power/instances.tsv of sign-off's power check on it. Writes OUT_DIR/VARIANT.odb, the estimate
# OUT_DIR/VARIANT.txt and the drop by layer OUT_DIR/VARIANT.layers.txt. Run from the repository.
set -euo pipefail
variant=$1 database=$2 table=$3 out=$4
mkdir -p "$out"
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_TCL=$PWD/flow/tcl TMPDIR=/tmp VARIANT=$variant
FLOW_IN=$database FLOW_OUT=$out/$variant.odb \
  openroad -exit -no_init -threads 4 runs/trials/query_buffer_feed/pdn_trial.tcl > "$out/$variant.pdn.log" 2>&1
FLOW_IN=$out/$variant.odb IR_POWER=$table IR_MACRO_MODE=table REPORT_OUT=$out/$variant.txt \
  IR_SPICE_DIR=$out/$variant.spice openroad -exit -no_init -threads 4 flow/tcl/ir_drop.tcl > "$out/$variant.ir.log" 2>&1
OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 python3 scripts/ir_layers.py --spice "$out/$variant.spice/VDD.sp" \
  --spice "$out/$variant.spice/VSS.sp" --nodes 6 --out "$out/$variant.layers.txt" > /dev/null
