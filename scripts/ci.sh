#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with a count.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
step_logs=build/ci
source scripts/steps.sh

signoff_only() {
  local level=$1 checks=$2 out=$3
  shift 3
  signoff run "signoff/$level.toml" --only "$checks" --out "build/ci/signoff/$out" "$@"
}

# LIBRARY AND SIGN-OFF FUNCTION CHECKS
step lib make lib
step slice-function signoff_only fdc_slice lock,design,bench,mutants,coverage slice-function -j 4
step top-function signoff_only fdc_top lock,design,bench,mutants,coverage top-function -j 4

# PARTITION SYNTHESIS AND LAYOUT
step slice-synth make synth-slice
step slice-layout make slice-finish slice-views
step slice-check make slice-check
# The early checks and the layout gate judge grade 2, whose constraints are
# the tighter ones.
step slice-early signoff run signoff/fdc_slice_g2.toml --early build/fdc_slice/placed.def --out build/ci/signoff/slice-early
step slice-gate make gate-slice
step slice-equiv make equiv-slice

# TOP SYNTHESIS AND CELL AUDIT
# The top is synthesized against the partition's views, as in make signoff,
# so that CI builds the signed-off layout.
step top-synth make synth-top
step audit make audit
step audit-case make audit-case

# TOP LAYOUT
step top-layout make top-finish
step top-check make top-check
step top-early signoff run signoff/fdc_top_g2.toml --early build/fdc_top/placed.def --out build/ci/signoff/top-early
step top-gate make gate-top
step top-equiv make equiv-top

# OWN CHECKS ON THE LAYOUT NETLISTS
step final-audit make audit AUDIT_SLICE=build/fdc_slice/final/fdc_slice.v AUDIT_TOP=build/fdc_top/final/fdc_top.v
step scan-sim make scan-sim scan-sim-case
step xcheck make xcheck xcheck-case
step filter-preload make filter-preload filter-preload-case
step gating make gating gating-case
step crossing-sims make crossing-sims crossing-sims-case
step equiv-gating make equiv-gating-top equiv-gating-case
step report-cases make antenna-strict-case over-partition-case

finish ci
