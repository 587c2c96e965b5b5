#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on the four
# configurations (both levels at both grades) and then the project's own
# checks. Every step runs; the count comes last.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
step_logs=build/signoff_all
source scripts/steps.sh

# The two grades' runs of a level go side by side. Jobs are set so that
# both runs and the steps beside them stay within the machine's 15 cores.
slice_jobs=${SIGNOFF_SLICE_JOBS:-4}
top_jobs=${SIGNOFF_JOBS:-6}

# SIGNOFF_RECORD=1 renews runs/signoff.csv from all four runs
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)

# PARTITION
step slice-build make lib synth-slice slice-finish slice-views

# The partition's runs and the top's layout need nothing of each other. The
# strict antenna deck runs on one core beside them.
step_background slice-signoff signoff run signoff/fdc_slice.toml --out build/signoff/fdc_slice -j "$slice_jobs" "${record[@]}"
step_background slice-signoff-g2 signoff run signoff/fdc_slice_g2.toml --out build/signoff/fdc_slice_g2 -j "$slice_jobs" "${record[@]}"
step_background antenna-slice make antenna-strict-fdc_slice antenna-strict-case

# TOP
# The top's hand-off views come before its runs, which hold the committed
# copies equal to them.
step top-build make synth-top top-finish
step_background antenna-top make antenna-strict-fdc_top
step top-views make handoff-views-top

# OWN CHECKS ON THE LAYOUTS
# These read the layouts alone, so they run while the partition's runs go
# on. Steps that cover both grades run with make -k, so that a failure at
# one grade leaves the other's figures.
step audit make audit AUDIT_SLICE=build/fdc_slice/final/fdc_slice.v AUDIT_TOP=build/fdc_top/final/fdc_top.v
step floorplan make slice-check top-check
step equiv make equiv-slice equiv-top
step scan-sim make scan-sim-slice scan-sim-top
step xcheck make xcheck-slice xcheck-top
step filter-preload make filter-preload
step gating make gating gating-case
step crossing-sims make crossing-sims crossing-sims-case
step equiv-gating make equiv-gating-top equiv-gating-case equiv-gating-flat equiv-gating-flat-case
step layout-gate make -k gate gate-standard
step trigger make -k trigger-check trigger-check-g2 trigger-check-case

# TOP RUNS
# Each grade's top run reads that grade's partition report, so it starts
# when that run has ended.
step_wait slice-signoff
step_background top-signoff signoff run signoff/fdc_top.toml --out build/signoff/fdc_top -j "$top_jobs" "${record[@]}"
step_wait slice-signoff-g2
step_background top-signoff-g2 signoff run signoff/fdc_top_g2.toml --out build/signoff/fdc_top_g2 -j "$top_jobs" "${record[@]}"
step_wait antenna-slice
step_wait antenna-top
step_wait top-signoff
step_wait top-signoff-g2
[ "${SIGNOFF_RECORD:-0}" = 1 ] && step record make record-check record-check-case

# OWN CHECKS ON THE SIGN-OFF RUNS
# Power is judged at the standard grade only, against release 1.2's targets.
step_background power-breakdown make power-breakdown power-breakdown-case
step_background coupling make -k coupling-bound coupling-bound-g2 coupling-bound-case
step_background clock-report make -k clock-report clock-report-case clock-report-g2
step flat-timing make -k flat-timing flat-timing-g2
step ir-sum make -k ir-sum ir-sum-g2

# HAND-OFF
# Both levels' folders with both grades' constraints and the manifests, which
# name the runs above, and the checks of the views against the layouts
step handoff make handoff
step handoff-check make -k handoff-check
step filter-paths make -k top-paths top-paths-g2
step_wait power-breakdown
step_wait coupling
step_wait clock-report

finish signoff
