#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each and then
# the project's own checks. Every step runs; the count comes last.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
jobs=${SIGNOFF_JOBS:-6}

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
step_logs=build/signoff_all
source scripts/steps.sh

# PARTITION
step slice-build make lib synth-slice slice-finish slice-views

# The partition's run and the top's layout need nothing of each other, so
# they go side by side. The top's run needs the partition's report.
step_background slice-signoff signoff run signoff/fdc_slice.toml --out build/signoff/fdc_slice -j "$jobs" "${record[@]}"

# TOP
# The top's hand-off views come before its run, which holds the committed
# copies equal to them.
step top-build make synth-top top-finish
step top-views make handoff-views-top
step_wait slice-signoff
step top-signoff signoff run signoff/fdc_top.toml --out build/signoff/fdc_top -j "$jobs" "${record[@]}"

# OWN CHECKS
step audit make audit AUDIT_SLICE=build/fdc_slice/final/fdc_slice.v AUDIT_TOP=build/fdc_top/final/fdc_top.v
step floorplan make slice-check top-check
step equiv make equiv-slice equiv-top
step scan-sim make scan-sim-slice scan-sim-top
step xcheck make xcheck-slice xcheck-top
step filter-preload make filter-preload
step gating make gating gating-case
step equiv-gating make equiv-gating-top equiv-gating-case
step flat-timing make flat-timing
step ir-sum make ir-sum
step power-breakdown make power-breakdown power-breakdown-case
step clock-report make clock-report clock-report-case

# HAND-OFF
# Both levels' folders with their manifests, which name the runs above, and
# the checks of the views against the layouts
step handoff make handoff
step handoff-check make -k handoff-check
step filter-paths make top-paths

finish signoff
