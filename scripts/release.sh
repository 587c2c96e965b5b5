#!/usr/bin/env bash
# Runs the sign-off command's release bars at both levels, side by side, on
# the layouts and reports that make signoff left. A level counts as passed
# only when its run ends with SIGNOFF PASS.
set -uo pipefail

cd "$(dirname "$0")/.."
jobs=${1:-5}
mkdir -p build/release
step_logs=build/release
source scripts/steps.sh

for level in fdc_slice fdc_top; do
  step_background "$level-run" signoff run "signoff/$level.toml" --release --out "build/release/$level" -j "$jobs"
done
for level in fdc_slice fdc_top; do
  step_wait "$level-run"
  step "$level-verdict" grep "^SIGNOFF PASS" "build/release/$level-run.log"
done

finish release
