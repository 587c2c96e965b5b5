#!/usr/bin/env bash
# Runs the sign-off command's release bars on the four configurations (both
# levels at both grades), side by side, on the layouts and reports that make
# signoff left. A configuration counts as passed only when its run ends with
# SIGNOFF PASS.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/release
step_logs=build/release
source scripts/steps.sh

# The partition's runs end within a quarter of an hour and the top's take
# about an hour, so the top's runs get most of the cores.
slice_jobs=${1:-2}
top_jobs=${2:-5}

configurations="fdc_slice fdc_slice_g2 fdc_top fdc_top_g2"
for name in $configurations; do
  jobs=$slice_jobs
  [[ $name == fdc_top* ]] && jobs=$top_jobs
  step_background "$name-run" signoff run "signoff/$name.toml" --release --out "build/release/$name" -j "$jobs"
done
for name in $configurations; do
  step_wait "$name-run"
  step "$name-verdict" grep "^SIGNOFF PASS" "build/release/$name-run.log"
done

finish release
