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
# The top's function checks run on the release 1.1 sources, which the ECO
# patch makes from the frozen ones.
step eco-tree make eco-tree
step top-function signoff_only fdc_top_eco lock,design,bench,mutants,coverage top-function -j 4

# PARTITION SYNTHESIS AND LAYOUT
step slice-synth make synth-slice
step slice-layout make slice-finish slice-views
step slice-check make slice-check
step slice-early signoff run signoff/fdc_slice.toml --early build/fdc_slice/placed.def --out build/ci/signoff/slice-early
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
step top-early signoff run signoff/fdc_top.toml --early build/fdc_top/placed.def --out build/ci/signoff/top-early
step top-gate make gate-top
step top-equiv make equiv-top

# RELEASE 1.1 ECO
# The top above is the release 1.0 layout; the ECO applies the 1.1 netlist
# to it, and its own checks fail on bad inputs.
step eco-base make eco-check-base eco-check-base-case
step eco-layout make synth-top-eco eco-finish
step eco-footprint make eco-footprint eco-footprint-case
step eco-gate make gate-top-eco
step eco-equiv make equiv-top-eco equiv-top-eco-case

# OWN CHECKS ON THE LAYOUT NETLISTS
step final-audit make audit AUDIT_SLICE=build/fdc_slice/final/fdc_slice.v AUDIT_TOP=build/fdc_top_eco/final/fdc_top.v
step scan-sim make scan-sim scan-sim-top-eco scan-sim-case
step xcheck make xcheck xcheck-top-eco xcheck-case
step filter-preload make filter-preload filter-preload-case
step report-cases make antenna-strict-case over-partition-case

finish ci
