#!/usr/bin/env bash
set -euo pipefail

# Exit 1 is kept for "not equivalent", so any other failure ends in 5.
trap 'echo "equiv_check: stopped before the proof" >&2; exit 5' ERR

: "${SYNTH_CMD:=gatesyn}" "${EQUIV_CMD:=eqcheck}" "${PNR_EXE:=laypnr}" "${EQUIV_THREADS:=4}"
root=$(cd "$(dirname "$0")/.." && pwd)
top="" db="" stages="" work="" clocks="" resets="" blackbox="" invert=""
budget=1800
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --db) db=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --resets) resets=$2; shift 2 ;;
    --blackbox) blackbox=$2; shift 2 ;;
    --invert-output) invert=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "equiv_check: unknown option $1" >&2
       echo "usage: equiv_check.sh --top NAME --db LAYOUT.odb --stages DIR --work DIR --clocks 'A B'" \
         "--resets 'A_N B_N' [--blackbox NAME] [--invert-output PORT] [--budget SECONDS] -- RTL" >&2
       exit 4 ;;
  esac
done
sources=("$@")
for option in top db stages work clocks resets; do
  [ -n "${!option}" ] || { echo "equiv_check: --$option is missing or empty" >&2; exit 4; }
done
for file in "$db" "$stages" "${sources[@]}"; do
  [ -e "$file" ] || { echo "equiv_check: $file is missing" >&2; exit 4; }
done

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so everything is resolved and the inputs go one folder below.
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/inputs
rm -rf "$inputs" "$work/result"
mkdir -p "$inputs"

kit=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
libraries=("$(realpath "$root/build/lib/sg13g2_stdcell_slow_1p08V_125C.lib")"
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")

# NETLIST FROM LAYOUT
echo "equiv_check: netlist from $db"
DB_IN=$(realpath "$db") VERILOG_OUT=$inputs/layout.v \
  "$PNR_EXE" -no_init -exit -threads "$EQUIV_THREADS" "$root/flow/common/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { cat "$work/write_netlist.log" >&2; exit 5; }
edits=(--drop-output scan_out)
[ -n "$invert" ] && edits+=(--invert-output "$invert")
python3 "$root/scripts/edit_netlist.py" "$inputs/layout.v" -o "$inputs/netlist.v" --top "$top" "${edits[@]}"

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in
# layout, so both sides lose them.
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done
box_options=()
[ -n "$blackbox" ] && box_options=(--blackbox "$blackbox")
sources_real=()
for file in "${sources[@]}"; do sources_real+=("$(realpath "$file")"); done
"$SYNTH_CMD" ref --top "$top" "${library_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings "$inputs/findings.txt" -o "$inputs/reference.v" "${sources_real[@]}" > "$work/reference.log" 2>&1 \
  || { cat "$work/reference.log" >&2; exit 4; }
cp -r "$(realpath "$stages")" "$inputs/stages"

# An x of the RTL (a default that does not matter) is accepted as any value,
# as the reference findings ask for.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
  golden_x=dont_care
fi

# JOB
# Without the resets the netlist may power up in a state the RTL lacks and
# the proof stays open. Four cycles cover the two-flop reset synchronizers.
clock_list=$(echo $clocks | sed 's/ /, /g')
reset_map=$(for reset in $resets; do printf '%s: 0, ' "$reset"; done)
control_rule=on
[ $(echo $clocks | wc -w) -gt 1 ] && control_rule=off
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
reset: {${reset_map%, }}
reset_cycles: 4
control_rule: $control_rule
constants: {scan_en: 0, scan_mode: 0}
hints: ['inputs/stages']
report_json: 'result/report.json'
log_file: 'result/eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: $budget
JOB

# PROOF
mkdir -p "$work/result"
cd "$work"
trap - ERR
set +e
"$EQUIV_CMD" --config job.yaml
status=$?
set -e
case $status in
  0) echo "equiv_check: $top equivalent" ;;
  1) echo "equiv_check: $top NOT equivalent (see $work/result)" ;;
  2) echo "equiv_check: $top undecided within ${budget} s, which fails" ;;
  *) echo "equiv_check: $top not checked, eqcheck exit $status" ;;
esac
exit $status
