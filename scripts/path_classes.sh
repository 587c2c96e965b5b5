#!/bin/bash
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 SIGNOFF_RUN_DIR CONSTRAINT_DIR OUT (constraints or constraints/grade2)" >&2
  exit 2
fi
run=$1
constraints=$2
out=$3
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit_srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
script=$(dirname "$0")/path_classes.tcl

: > "$out"
for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    sram_corner=${corner/m40C/m55C}
    # Sign-off takes an SRAM's Liberty from the flow platform where it has one
    libs=$cells/sg13g2_stdcell_$corner.lib
    for sram in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
      if [ -f "$cells/${sram}_$sram_corner.lib" ]; then
        libs="$libs $cells/${sram}_$sram_corner.lib"
      else
        libs="$libs $kit_srams/${sram}_$sram_corner.lib"
      fi
    done
    RUN_DIR=$run CORNER=$corner LIB_FILES="$libs" SDC_IN=$constraints/fdc_slice_$mode.sdc \
      sta -no_init -no_splash -exit -threads 1 "$script" > "$out.$mode.$corner.log" 2>&1 \
      || { echo "path_classes: $mode $corner failed, see $out.$mode.$corner.log" >&2; exit 1; }
    grep -P '^(class|arrival)\t' "$out.$mode.$corner.log" | sed "s/^/$mode\t$corner\t/" >> "$out"
    count=$(grep -cP '^class\t' "$out.$mode.$corner.log" || true)
    if [ "$count" -ne 24 ]; then
      echo "path_classes: $mode $corner gave $count class rows, not 24" >&2
      exit 1
    fi
  done
done
