#!/usr/bin/env bash
# ===========================================================================
# synth.sh : ORFS synthesis into the flow's build folder
# ===========================================================================
# flow/synth.sh ORFS_WORK RTL_DIR BUILD CORES DONT_USE
set -euo pipefail
work=$1
rtl=$2
build=$3
cores=$4
dont_use=$5
results=$work/results/asap7/pan_mask/base

orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work"
  PAN_MASK_RTL="$rtl" PAN_MASK_ROOT="$PWD" NUM_CORES="$cores" DONT_USE_CELLS="$dont_use")

# ORFS decides by dates, so its synthesis is cleaned first
"${orfs[@]}" clean_synth
"${orfs[@]}" synth

cp "$results/1_synth.odb" "$build/1_synth.odb"
cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$work/reports/asap7/pan_mask/base/synth_stat.txt" "$build/1_synth_stat.txt"
