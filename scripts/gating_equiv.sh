#!/usr/bin/env bash
set -Eeuo pipefail

# Exit 1 is kept for "not equal" and 2 for no answer, so any other failure ends in 5.
trap 'echo "gating_equiv: stopped before the proof" >&2; exit 5' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
top="" work="" golden="" gated="" blackbox="" case_patch="" files="" view=""
budget=1800 held="scan_en scan_mode" engine=dprove
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --golden) golden=$2; shift 2 ;;
    --gated) gated=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --blackbox) blackbox=$2; shift 2 ;;
    --case) case_patch=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --view) view=$2; shift 2 ;;
    --hold) held=$2; shift 2 ;;
    --engine) engine=$2; shift 2 ;;
    *) echo "gating_equiv: unknown option $1" >&2
       echo "usage: gating_equiv.sh --top NAME --work DIR --golden RTL_DIR --gated RTL_DIR --files 'GLOBS'" \
         "[--blackbox NAME] [--case PATCH] [--budget SECONDS] [--view FILE] [--hold 'PORTS'] [--engine dprove|pdr]" >&2
       exit 4 ;;
  esac
done
for option in top work golden gated files; do
  [ -n "${!option}" ] || { echo "gating_equiv: --$option is missing or empty" >&2; exit 4; }
done
case $engine in
  dprove|pdr) ;;
  *) echo "gating_equiv: unknown engine $engine" >&2; exit 4 ;;
esac
for path in "$golden" "$gated" ${case_patch:+"$case_patch"} ${view:+"$view"}; do
  [ -e "$path" ] || { echo "gating_equiv: $path is missing" >&2; exit 4; }
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries="$root/build/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
libraries+=" $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $kit/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"

# WRONG ENABLE CASE
if [ -n "$case_patch" ]; then
  cp -r "$gated" "$work/case_rtl"
  patch -s -p1 -d "$work/case_rtl" < "$case_patch"
  gated=$work/case_rtl
fi

# ELABORATION
# The partition at the top is read from a copy of its port list only, so it
# stays an empty box whose pins become ports, like the SRAM macros. A view
# file is read on both sides and holds the top, for a unit whose outputs are
# compared only where its readers take them.
[ -z "$view" ] || view=$(realpath "$view")
holds=()
for port in $held; do
  holds+=(--hold "$port")
done
elaborate() {
  local side=$1 dir=$2 sources=()
  for pattern in $files; do
    for file in "$dir"/$pattern; do
      [ -e "$file" ] || { echo "gating_equiv: no $pattern in $dir" >&2; exit 4; }
      if [ -n "$blackbox" ] && grep -q "^module $blackbox\b" "$file"; then
        awk -v name="$blackbox" '$1 == "module" && $2 ~ "^"name"([ (#]|$)" { on = 1 }
          on { print } on && /^\);/ { print "endmodule"; exit }' "$file" > "$work/${side}_box.sv"
        file=$work/${side}_box.sv
      fi
      sources+=("$file")
    done
  done
  [ -z "$view" ] || sources+=("$view")
  yosys -q -l "$work/${side}_read.log" -p "
    read_liberty -lib $libraries
    read_slang -D SYNTHESIS --empty-blackboxes --top $top ${sources[*]}
    hierarchy -top $top
    proc
    flatten
    memory_collect
    dffunmap
    opt_clean
    expose -evert t:RM_* ${blackbox:+t:$blackbox}
    select $top
    write_json -selected $work/$side.json" > /dev/null
  python3 "$root/scripts/gates_as_enables.py" "$work/$side.json" -o "$work/${side}_enabled.json" --top "$top" \
    "${holds[@]}" --report "$work/${side}_gates.txt"
}
elaborate golden "$golden"
elaborate gated "$gated"

# PROOF
# Both sides go into one miter of their outputs, with every register
# starting at 0 on both sides. ABC's dprove pairs the registers by signal
# correspondence and proves the miter by induction, so registers whose loads
# changed on purpose need no pairing as long as the outputs agree.
cat > "$work/miter.ys" <<MITER
read_json $work/golden_enabled.json
rename $top gold
read_json $work/gated_enabled.json
rename $top gate
memory_map
async2sync
dffunmap
setundef -zero
opt_clean
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
techmap
setundef -undriven -zero
setundef -init -zero
aigmap
write_aiger $work/miter.aig
MITER
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1

# The pdr engine merges equal registers first and then runs property directed
# reachability alone. dprove's own retiming and its 60 s PDR left the
# flat-field unit undecided, where this proves it.
trap - ERR
set +e
start=$(date +%s)
log=$work/$engine.log
if [ "$engine" = pdr ]; then
  timeout $((budget + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; scorr; print_stats; pdr -v -T $budget" \
    > "$log" 2>&1
else
  timeout "$budget" yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -v" > "$log" 2>&1
fi
status=$?
set -e
seconds=$(( $(date +%s) - start ))
size=$(grep -o 'lat = *[0-9]*  and = *[0-9]*' "$log" | head -n 1 | tr -s ' ')
if [ $status -eq 0 ] && grep -q '^Networks are equivalent\|^Property proved' "$log"; then
  echo "gating_equiv: $top equal with gates read as enables ($size, $engine, ${seconds} s)"
  exit 0
elif grep -q '^Networks are not equivalent\|was asserted in frame' "$log"; then
  echo "gating_equiv: $top NOT equal with gates read as enables ($size, $engine, ${seconds} s)"
  grep 'was asserted in frame' "$log"
  exit 1
elif [ $status -eq 124 ] || grep -q '^Reached timeout' "$log"; then
  echo "gating_equiv: $top undecided within ${budget} s, which fails"
  exit 2
else
  echo "gating_equiv: $top undecided, which fails (see $log)"
  tail -n 3 "$log"
  exit 2
fi
