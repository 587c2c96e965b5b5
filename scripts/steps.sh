# Step runner shared by the CI and sign-off scripts: every step runs, each
# with its own log, and the count comes last.
passed=0
failed=0
failed_steps=""

# STEPS_DRY_RUN=1 prints each step's command in place of running it, with
# the logs in a folder of their own
if [ "${STEPS_DRY_RUN:-0}" = 1 ]; then
  step_logs=$step_logs/dry_run
  mkdir -p "$step_logs"
fi

run_command() {
  if [ "${STEPS_DRY_RUN:-0}" = 1 ]; then
    echo "$*"
  else
    "$@"
  fi
}

step() {
  local name=$1
  shift
  local log=$step_logs/$name.log
  local start=$SECONDS
  [ "${STEPS_DRY_RUN:-0}" = 1 ] && echo "      $*"
  if run_command "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

finish() {
  echo "$1:$failed_steps"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# A step that goes on beside the next ones, counted when it is waited for
declare -A background_pids
step_background() {
  local name=$1
  shift
  local log=$step_logs/$name.log
  rm -f "$step_logs/$name.rc"
  [ "${STEPS_DRY_RUN:-0}" = 1 ] && echo "START $name: $*"
  ( start=$SECONDS; run_command "$@" > "$log" 2>&1; echo "$? $((SECONDS - start))" > "$step_logs/$name.rc" ) &
  background_pids[$name]=$!
}

step_wait() {
  local name=$1
  local log=$step_logs/$name.log
  local result=(1 0)
  wait "${background_pids[$name]}"
  [ -f "$step_logs/$name.rc" ] && read -r -a result < "$step_logs/$name.rc"
  if [ "${result[0]}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  (${result[1]} s, beside the steps above)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name  (${result[1]} s, beside the steps above), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}
